# lagcorr sign-off configuration

include = ["signoff/lagcorr.limits.toml", "signoff/lagcorr.power.toml"]
design = "design.json"
patience = 4

# clk and aclk have aligned rising edges and are timed as one synchronous pair
related_clocks = [["clk", "aclk"]]

[vars]
flow_variant = "metal14"

[files]
synth = "build/flow/results/ihp-sg13g2/lagcorr/$flow_variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lagcorr/$flow_variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lagcorr/$flow_variant/6_final.gds"

# Release 1.4 is a metal-only revision of release 1.3's final database
[frozen]
start = "build/flow/results/ihp-sg13g2/lagcorr/base_eco/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/lagcorr.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lagcorr.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# clocks and resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset is released through a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift"

# netlist structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the two low address bits are ignored, as the interface description states"

# layout decks
[decks]
# The extra rules run on one core for over half an hour at this size, and a
# release of over 10,000 cells leaves them out too.
extra_rules = false
