# Metal-only patch on the routed database

PATCH_FROM ?= base_eco
PATCH_VARIANT ?= metal14
PATCH_FILE ?= $(CURDIR)/flow/patch_1.4.txt
PATCH_THREADS ?= 8

PATCH_FLOW = $(CURDIR)/build/flow
PATCH_SOURCE = $(PATCH_FLOW)/results/ihp-sg13g2/lagcorr/$(PATCH_FROM)
PATCH_SYNTH = $(PATCH_VARIANT)_synth
PATCH_RESULTS = $(PATCH_FLOW)/results/ihp-sg13g2/lagcorr/$(PATCH_VARIANT)
PATCH_LOGS = $(PATCH_FLOW)/logs/ihp-sg13g2/lagcorr/$(PATCH_VARIANT)
PATCH_REPORTS = $(PATCH_FLOW)/reports/ihp-sg13g2/lagcorr/$(PATCH_VARIANT)
PATCH_OBJECTS = $(PATCH_FLOW)/objects/ihp-sg13g2/lagcorr/$(PATCH_VARIANT)
PATCH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(PATCH_VARIANT) NUM_CORES=$(PATCH_THREADS) ECO_WIRE_SCALE="$(ECO_WIRE_SCALE)"

.PHONY: patch patch-synth patch-registers

# Synthesize the present RTL on its own, for the equivalence proof
patch-synth:
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(PATCH_SYNTH) FLOW_THREADS=$(PATCH_THREADS)

# Registers of the start database whose next state the new RTL changes:
# sign-off's equivalence check of the unpatched layout against the new
# synthesis, whose failing points are the registers that the patch must reach
PATCH_REGISTERS = build/patch_registers

patch-registers: patch-synth
	mkdir -p $(PATCH_REGISTERS)
	python3 flow/register_names.py $(PATCH_FLOW)/results/ihp-sg13g2/lagcorr/$(PATCH_SYNTH)/1_2_yosys.v \
	  $(PATCH_SOURCE)/1_2_yosys.v $(PATCH_REGISTERS)/synthesis.v
	sed 's|^synth = .*|synth = "$(PATCH_REGISTERS)/synthesis.v"|' $(SIGNOFF_CONFIG) > $(PATCH_REGISTERS)/lagcorr.toml
	grep -qx 'synth = "$(PATCH_REGISTERS)/synthesis.v"' $(PATCH_REGISTERS)/lagcorr.toml
	signoff run $(PATCH_REGISTERS)/lagcorr.toml -j $(PATCH_THREADS) -D flow_variant=$(PATCH_FROM) --only equiv \
	  --out $(SIGNOFF_OUT)/patch_registers > $(PATCH_REGISTERS)/equiv.log 2>&1 || true
	@test -s $(SIGNOFF_OUT)/patch_registers/equiv/points.txt || \
	  { echo "patch-registers: FAIL, the check left no points, see $(PATCH_REGISTERS)/equiv.log"; exit 1; }
	@grep -v "^\s*pass" $(PATCH_REGISTERS)/equiv.log | grep "registers\|macros\|outputs"; \
	  echo "patch-registers: points that differ, in $(SIGNOFF_OUT)/patch_registers/equiv/points.txt:"; \
	  cat $(SIGNOFF_OUT)/patch_registers/equiv/points.txt

patch: patch-synth
	@test "$(PATCH_VARIANT)" != "$(PATCH_FROM)" || { echo "patch: FAIL, PATCH_VARIANT must differ from PATCH_FROM"; exit 1; }
	@test -s $(PATCH_SOURCE)/6_final.odb || { echo "patch: FAIL, no routed database $(PATCH_SOURCE)/6_final.odb"; exit 1; }
	@echo "patch: $(PATCH_FILE) on $(PATCH_SOURCE)/6_final.odb into the variant $(PATCH_VARIANT)"
	rm -rf $(PATCH_RESULTS) $(PATCH_LOGS) $(PATCH_REPORTS) $(PATCH_OBJECTS)
	mkdir -p $(PATCH_RESULTS) $(PATCH_LOGS) $(PATCH_REPORTS)

# Take the new netlist for the proofs, with the start's register names, and
# the chains and constraints of the start
	python3 flow/register_names.py $(PATCH_FLOW)/results/ihp-sg13g2/lagcorr/$(PATCH_SYNTH)/1_2_yosys.v \
	  $(PATCH_SOURCE)/1_2_yosys.v $(PATCH_RESULTS)/1_2_yosys.v
	cp $(PATCH_FLOW)/results/ihp-sg13g2/lagcorr/$(PATCH_SYNTH)/1_2_yosys.sdc $(PATCH_RESULTS)/
	cp $(PATCH_SOURCE)/scan_chains.txt $(PATCH_RESULTS)/
	cp $(PATCH_SOURCE)/6_final.sdc $(PATCH_RESULTS)/6_1_fill.sdc
	cp $(PATCH_SOURCE)/6_final.sdc $(PATCH_RESULTS)/6_final.sdc

# Extract the start database for the timing before the patch
	@$(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_patch_extract \
	  ECO_DATABASE=$(PATCH_SOURCE)/6_final.odb ECO_PARASITICS=$(PATCH_OBJECTS)/parasitics_before > /dev/null 2>&1 || \
	  { echo "patch: FAIL, extraction stopped, see $(PATCH_LOGS)/6_patch_extract.log"; exit 1; }

# Apply the patch, route it and write 6_1_fill.odb
	@set -o pipefail; $(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/patch.tcl RUN_LOG_NAME_STEM=6_patch \
	  PATCH_DATABASE=$(PATCH_SOURCE)/6_final.odb PATCH_FILE=$(PATCH_FILE) \
	  PATCH_PARASITICS=$(PATCH_OBJECTS)/parasitics_before PATCH_PARASITICS_AFTER=$(PATCH_OBJECTS)/parasitics_after \
	  $(if $(PATCH_STOP),PATCH_STOP=$(PATCH_STOP)) 2>&1 | grep --line-buffered -E '^(patch|\[ERROR|Error)' || \
	  { echo "patch: FAIL, see $(PATCH_LOGS)/6_patch.log"; exit 1; }
	@test -z "$(PATCH_STOP)" || { echo "patch: stopped at $(PATCH_STOP)"; exit 0; }; \
	  test -s $(PATCH_RESULTS)/6_1_fill.odb || { echo "patch: FAIL, no 6_1_fill.odb"; exit 1; }

# Finish as the flow does: 6_final.odb, .def, .v and .spef, then the GDS.
# The GDS reads the final DEF, so the two steps run one after the other
# even when make runs jobs side by side.
	@test -n "$(PATCH_STOP)" || { echo "patch: final report and GDS"; \
	  { $(PATCH_ORFS) do-6_report && $(PATCH_ORFS) do-gds; } > $(PATCH_LOGS)/6_patch_finish.log 2>&1 || \
	  { echo "patch: FAIL, see $(PATCH_LOGS)/6_patch_finish.log"; exit 1; }; }
	@test -n "$(PATCH_STOP)" || for view in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do \
	  test -s $(PATCH_RESULTS)/$$view || { echo "patch: FAIL, $$view is missing"; exit 1; }; \
	done

# Report the wire and vias of every net that differs from the start
	@test -n "$(PATCH_STOP)" || { python3 flow/patch_wires.py $(PATCH_SOURCE)/6_final.def $(PATCH_RESULTS)/6_final.def \
	  > $(PATCH_REPORTS)/patch_wires.rpt && cut -c1-200 $(PATCH_REPORTS)/patch_wires.rpt; } || \
	  { echo "patch: FAIL, the wire report stopped"; exit 1; }
	@test -n "$(PATCH_STOP)" || echo "patch: done, results in $(PATCH_RESULTS)"
