# Physical flow

FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_BUILD = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/lagcorr/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/lagcorr/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/lagcorr/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS)
PLACED_DATABASE ?= $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: base-rtl synth floorplan place cts route final gds unit-report ci-flow check-placed \
  check-floorplan test-placed test-floorplan report-timing tree-report

# Rebuild release 1.3's RTL for the base layers: take the release 1.4 change
# out of the present RTL and check every file against release 1.3's
BASE_RTL = $(CURDIR)/build/rtl-1.3
BASE_RTL_NEEDED = $(if $(filter base,$(FLOW_VARIANT)),base-rtl)

base-rtl:
	rm -rf $(BASE_RTL)
	mkdir -p $(BASE_RTL)
	cp rtl/*.v $(BASE_RTL)/
	patch -s -R -p2 -d $(BASE_RTL) < flow/rtl-1.4.diff
	cd $(BASE_RTL) && sha256sum --quiet --strict -c $(CURDIR)/flow/rtl-1.3.sha256
	test $$(ls $(BASE_RTL)/*.v | wc -l) -eq $$(wc -l < flow/rtl-1.3.sha256)
	@echo "base-rtl: release 1.3's RTL in $(BASE_RTL)"

# Stages, each saving its database under build/flow
synth: $(BASE_RTL_NEEDED)
	$(ORFS) synth

floorplan: $(BASE_RTL_NEEDED)
	$(ORFS) floorplan

place: $(BASE_RTL_NEEDED)
	$(ORFS) place

cts: $(BASE_RTL_NEEDED)
	$(ORFS) cts

route: $(BASE_RTL_NEEDED)
	$(ORFS) route

final: $(BASE_RTL_NEEDED)
	$(ORFS) finish

gds: final

# Cells, flops and area by unit
unit-report:
	python3 flow/unit_report.py $(FLOW_REPORTS)

# Synthesis through global placement, then the placed checks
ci-flow: $(BASE_RTL_NEEDED)
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory unit-report check-placed check-floorplan test-placed test-floorplan

# Constraints, macros and supplies of the placed design in every mode. The
# flow's run target hides the exit code, so each mode leaves a result file.
check-placed:
	@for mode in flow func shift; do \
	  result=$(FLOW_REPORTS)/check_placed_$$mode.ok; \
	  rm -f $$result; \
	  env $$(test $$mode = flow || echo SIGNOFF_MODE=$$mode) CHECK_DATABASE=$(PLACED_DATABASE) \
	    CHECK_RESULT=$$result $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl \
	    RUN_LOG_NAME_STEM=check_placed_$$mode > /dev/null 2>&1; \
	  grep "^check_placed:" $(FLOW_LOGS)/check_placed_$$mode.log; \
	  test -f $$result || exit 1; \
	done

check-floorplan:
	CHECK_DATABASE=$(PLACED_DATABASE) PROJECT_HOME=$(CURDIR) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO"; \
	  exit $${PIPESTATUS[0]}

# Each check must refuse its bad input under tests/cases
test-placed:
	@echo "test-placed: expecting a failure on tests/cases/constraints_unmatched.sdc"
	@rm -f $(FLOW_REPORTS)/test_placed.ok
	@CHECK_DATABASE=$(PLACED_DATABASE) CHECK_RESULT=$(FLOW_REPORTS)/test_placed.ok \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=test_placed \
	  PROJECT_SDC=$(CURDIR)/tests/cases/constraints_unmatched.sdc > /dev/null 2>&1 || true
	@test ! -f $(FLOW_REPORTS)/test_placed.ok || { echo "test-placed: FAIL, the check passed"; exit 1; }
	@grep -q "FAIL a constraint matches nothing.*smp_strobe" $(FLOW_LOGS)/test_placed.log || \
	  { echo "test-placed: FAIL, the check did not name smp_strobe"; exit 1; }
	@echo "test-placed: ok, the check refused the unmatched port"

test-floorplan:
	@echo "test-floorplan: expecting a failure on tests/cases/floorplan_wrong_orientation.tcl"
	@if MACRO_SETTINGS=tests/cases/floorplan_wrong_orientation.tcl CHECK_DATABASE=$(PLACED_DATABASE) \
	  PROJECT_HOME=$(CURDIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_REPORTS)/test_floorplan.log 2>&1; then \
	  echo "test-floorplan: FAIL, the check passed"; exit 1; fi
	@grep -q "u_lane1 has orientation 'R0'" $(FLOW_REPORTS)/test_floorplan.log || \
	  { echo "test-floorplan: FAIL, the check did not name u_lane1"; exit 1; }
	@echo "test-floorplan: ok, the check refused u_lane1 turned R0"

# Size and timing of a stage, by default the placed design
REPORT_STAGE ?= 3_place
report-timing:
	REPORT_DATABASE=$(FLOW_RESULTS)/$(REPORT_STAGE).odb REPORT_SDC=$(FLOW_RESULTS)/$(REPORT_STAGE).sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
	  > /dev/null 2>&1; grep -v "^read_liberty\|^\[INFO ODB" $(FLOW_LOGS)/report_$(REPORT_STAGE).log

# Clock tree before timing repair: cells, insertion delay by sink group at
# both corners, power at typ with the workload's activity from sign-off,
# and the hold misses by group, from placement and from global routes
TREE_DATABASE ?= $(FLOW_RESULTS)/4_1_tree.odb
TREE_ACTIVITY ?= $(CURDIR)/build/signoff/lagcorr/activity/activity.tcl
TREE_OUT ?= $(CURDIR)/build/tree/$(FLOW_VARIANT)
TREE_RUN = PROJECT_HOME=$(CURDIR) TREE_DB=$(TREE_DATABASE) \
  openroad -no_init -no_splash -threads 2 -exit flow/tree_report.tcl

tree-report:
	@test -f $(TREE_DATABASE) || { echo "tree-report: FAIL, no $(TREE_DATABASE)"; exit 1; }
	@test -f $(TREE_ACTIVITY) || { echo "tree-report: FAIL, no activity $(TREE_ACTIVITY); run sign-off's activity check first"; exit 1; }
	mkdir -p $(TREE_OUT)
	TREE_CORNER=slow TREE_REPORT=$(TREE_OUT)/slow.rpt $(TREE_RUN) > $(TREE_OUT)/slow.log 2>&1 & \
	TREE_CORNER=fast TREE_REPORT=$(TREE_OUT)/fast.rpt $(TREE_RUN) > $(TREE_OUT)/fast.log 2>&1 & \
	TREE_CORNER=typ TREE_ACTIVITY=$(TREE_ACTIVITY) TREE_REPORT=$(TREE_OUT)/typ.rpt $(TREE_RUN) > $(TREE_OUT)/typ.log 2>&1 & \
	TREE_CORNER=fast TREE_HOLD=1 TREE_REPORT=$(TREE_OUT)/hold.rpt $(TREE_RUN) > $(TREE_OUT)/hold.log 2>&1 & \
	TREE_CORNER=slow TREE_ROUTE=1 TREE_REPORT=$(TREE_OUT)/route_slow.rpt $(TREE_RUN) > $(TREE_OUT)/route_slow.log 2>&1 & \
	TREE_CORNER=typ TREE_ROUTE=1 TREE_ACTIVITY=$(TREE_ACTIVITY) TREE_REPORT=$(TREE_OUT)/route_typ.rpt $(TREE_RUN) \
	  > $(TREE_OUT)/route_typ.log 2>&1 & \
	status=0; for job in 1 2 3 4 5 6; do wait -n || status=1; done; \
	grep -h "^tree_report" $(TREE_OUT)/slow.log $(TREE_OUT)/typ.log $(TREE_OUT)/hold.log \
	  $(TREE_OUT)/route_slow.log $(TREE_OUT)/route_typ.log; exit $$status
