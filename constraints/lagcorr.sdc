# lagcorr timing constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "lagcorr.sdc: unknown mode '$mode'"
}

# Core clock clk
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.696
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Bus clock aclk, divided from clk by the chip with aligned rising edges
if {$mode eq "shift"} {
  set bus_period 40.0
} else {
  set bus_period 17.392
}
create_clock -name aclk -period $bus_period [get_ports aclk]
set_clock_uncertainty -setup 0.26 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

# The chip may deliver clk and aclk up to 0.35 ns apart at the pins, so paths
# between the two clocks carry that offset on top of the normal uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 0.61
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 0.40
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 0.61
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 0.40

# The SRAMs' input pins lose up to 0.25 ns of hold between global routing
# and extraction, so the flow repairs the paths into them with that margin.
if {$mode eq "flow"} {
  set sram_clocks [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
  set_clock_uncertainty -setup 0.26 $sram_clocks
  set_clock_uncertainty -hold 0.30 $sram_clocks
}

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Functional mode holds scan shift and the reset bypass off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan shift and the reset bypass on.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival aclk]

proc set_port_budget {clock direction budget ports} {
  set_${direction}_delay {*}$clock -max $budget $ports
  set_${direction}_delay {*}$clock -min 0.0 $ports
}

if {$mode eq "shift"} {
  set sample_budget 10.0
  set stream_budget 10.0
  set bus_budget 10.0
  set other_budget 10.0
} else {
  set sample_budget 3.5
  set stream_budget 4.35
  set bus_budget 7.8
  set other_budget 4.35
}

# Sample input
set_port_budget $core_clock input $sample_budget [get_ports {smp_valid smp_frame smp_data[*]}]

# Visibility stream
set_port_budget $core_clock input $stream_budget [get_ports vis_ready]
set_port_budget $core_clock output $stream_budget [get_ports {vis_valid vis_data[*] vis_last}]

# AXI4-Lite slave and interrupt
set bus_inputs [get_ports {
  s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
}]
set bus_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
  s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_port_budget $bus_clock input $bus_budget $bus_inputs
set_port_budget $bus_clock output $bus_budget $bus_outputs
set_port_budget $bus_clock output $bus_budget [get_ports irq]

# Resets and test controls
set_port_budget $core_clock input $other_budget [get_ports {rst_n scan_en test_mode}]
set_port_budget $bus_clock input $other_budget [get_ports aresetn]

# Scan chains, chain 7 on aclk
set_port_budget $core_clock input $other_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_port_budget $core_clock output $other_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_port_budget $bus_clock input $other_budget [get_ports {scan_in[7]}]
set_port_budget $bus_clock output $other_budget [get_ports {scan_out[7]}]

# Both resets are asserted asynchronously and released through synchronizers,
# so only the assertion is timed. It must reach every register within one
# period of the reset's own clock. In the flow the resets also pass the
# synchronizer bypass, which only scan shift uses, so they get its period.
if {$mode eq "flow"} {
  set core_reset_bound 40.0
  set bus_reset_bound 40.0
} else {
  set core_reset_bound $core_period
  set bus_reset_bound $bus_period
}
set_max_delay -ignore_clock_latency $core_reset_bound -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $bus_reset_bound -from [get_ports aresetn]

# The release is taken up by the synchronizers, so the resets have no hold or
# removal requirement.
set_false_path -hold -from [get_ports {rst_n aresetn}]

# test_mode is held static in every mode and only selects paths, which the
# flow times with it left free. Its own changes are never timed.
if {$mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
}
