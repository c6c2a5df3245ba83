# Physical flow

FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_BUILD = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/lagcorr/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/lagcorr/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS)
OPENROAD_BATCH = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place cts route final gds unit-report ci-flow check-placed \
  check-floorplan test-floorplan

# Stages, each saving its database
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

gds: final

# Cells, flops and area by unit
unit-report:
	mkdir -p $(FLOW_REPORTS)
	yosys -q -c flow/unit_report.tcl -l $(FLOW_REPORTS)/unit_report.log

# Synthesis through global placement, then the placed checks
ci-flow:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-placed check-floorplan

check-placed:
	FLOW_DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb PROJECT_HOME=$(CURDIR) \
	  $(OPENROAD_BATCH) flow/check_placed.tcl

check-floorplan:
	FLOW_DATABASE=$(FLOW_RESULTS)/3_3_place_gp.odb PROJECT_HOME=$(CURDIR) \
	  $(OPENROAD_BATCH) scripts/check_floorplan.tcl
