# Timing ECO on a routed database

ECO_FROM ?= base
ECO_VARIANT ?= $(ECO_FROM)_eco
ECO_THREADS ?= 8
ECO_SPEF_DIR ?=

# The platform's extraction rules hold one nominal corner. Sign-off reads the
# slow corner with 12% more wire capacitance and the fast corner with 12% less.
ECO_WIRE_SCALE = slow 1.12 fast 0.88

ECO_FLOW = $(CURDIR)/build/flow
ECO_SOURCE = $(ECO_FLOW)/results/ihp-sg13g2/lagcorr/$(ECO_FROM)
ECO_DATABASE ?= $(ECO_SOURCE)/6_final.odb
ECO_SDC ?= $(ECO_SOURCE)/6_final.sdc
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/lagcorr/$(ECO_VARIANT)
ECO_LOGS = $(ECO_FLOW)/logs/ihp-sg13g2/lagcorr/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_FLOW)/reports/ihp-sg13g2/lagcorr/$(ECO_VARIANT)
ECO_OBJECTS = $(ECO_FLOW)/objects/ihp-sg13g2/lagcorr/$(ECO_VARIANT)
ECO_PARASITICS = $(or $(ECO_SPEF_DIR),$(ECO_OBJECTS)/parasitics_before)

# A later round estimates repaired nets from placement, the first from global routes
ECO_ESTIMATE ?= $(if $(wildcard $(ECO_SOURCE)/eco_source.txt),placement,global_routing)
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) ECO_WIRE_SCALE="$(ECO_WIRE_SCALE)" \
  ECO_ESTIMATE=$(ECO_ESTIMATE)

.PHONY: eco

eco:
	@test "$(ECO_VARIANT)" != "$(ECO_FROM)" || { echo "eco: FAIL, ECO_VARIANT must differ from ECO_FROM"; exit 1; }
	@test -s $(ECO_DATABASE) || { echo "eco: FAIL, no routed database $(ECO_DATABASE)"; exit 1; }
	@test ! -e $(ECO_RESULTS) -o -e $(ECO_RESULTS)/eco_source.txt || \
	  { echo "eco: FAIL, $(ECO_RESULTS) holds a run that is not an ECO"; exit 1; }
	@echo "eco: $(ECO_DATABASE) into the variant $(ECO_VARIANT)"
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	echo "$(ECO_DATABASE)" > $(ECO_RESULTS)/eco_source.txt

# Copy the netlist, scan chains and constraints that later steps and sign-off read
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_2_yosys.sdc $(ECO_SOURCE)/scan_chains.txt $(ECO_RESULTS)/
	cp $(ECO_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SDC) $(ECO_RESULTS)/6_final.sdc

# Extract the source database, unless sign-off's parasitics are given
	@if test -z "$(ECO_SPEF_DIR)"; then \
	  echo "eco: extracting $(ECO_DATABASE)"; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract \
	    ECO_DATABASE=$(ECO_DATABASE) ECO_PARASITICS=$(ECO_PARASITICS) > /dev/null 2>&1 || \
	    { echo "eco: FAIL, extraction stopped, see $(ECO_LOGS)/6_eco_extract.log"; exit 1; }; \
	fi

# Repair and route again, then write 6_1_fill.odb
	@set -o pipefail; $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_DATABASE=$(ECO_DATABASE) ECO_PARASITICS=$(ECO_PARASITICS) \
	  ECO_PARASITICS_AFTER=$(ECO_OBJECTS)/parasitics_after 2>&1 | grep --line-buffered -E '^(eco|\[ERROR|Error)' || \
	  { echo "eco: FAIL, see $(ECO_LOGS)/6_eco.log"; exit 1; }

# Take the stored global routes from the wires, for the next round
	@$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_guides.tcl RUN_LOG_NAME_STEM=6_eco_guides 2>&1 | \
	  grep --line-buffered -E '^(eco|\[ERROR|Error)'; test -s $(ECO_LOGS)/6_eco_guides.log && \
	  grep -q "^eco: every net's stored global route reaches all of its pins" $(ECO_LOGS)/6_eco_guides.log || \
	  { echo "eco: FAIL, see $(ECO_LOGS)/6_eco_guides.log"; exit 1; }

# Finish as the flow does: 6_final.odb, .def, .v and .spef, then the GDS
	@echo "eco: final report and GDS"
	@$(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/6_eco_finish.log 2>&1 || \
	  { echo "eco: FAIL, see $(ECO_LOGS)/6_eco_finish.log"; exit 1; }
	@for view in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do \
	  test -s $(ECO_RESULTS)/$$view || { echo "eco: FAIL, $$view is missing"; exit 1; }; \
	done
	@echo "eco: done, results in $(ECO_RESULTS)"
