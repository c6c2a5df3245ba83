# Hand-off views

VIEWS_THREADS ?= 4
VIEWS ?= $(CURDIR)/build/views
VIEWS_DATABASE = $(FLOW_RESULTS)/6_final.odb
VIEWS_INSERTION_REPORT = $(CHECK_BUILD)/insertion_delay/lagcorr_insertion_delay.rpt
VIEWS_CHECKS = $(VIEWS)/checks
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Run one step of flow/views.tcl, keep its log and show its progress
views_log = $(VIEWS)/logs/$(1)$(if $(2),_$(2)).log
views_step = VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS) \
  $(3) flow/views.tcl > $(views_log) 2>&1; status=$$?; grep '^views:' $(views_log); \
  test $$status -eq 0 || { echo "views: $(1) $(2) failed, see $(views_log)"; exit 1; }

# Run a script with its settings, keep its log and show its progress
views_run = $(2) > $(VIEWS)/logs/$(1).log 2>&1; status=$$?; \
  grep -E '^(write_sdc|check_sdc|check_model|check_integration):' $(VIEWS)/logs/$(1).log; \
  test $$status -eq 0 || { echo "views: $(1) failed, see $(VIEWS)/logs/$(1).log"; exit 1; }

.PHONY: views views-check-sdc views-check-model views-check-integration views-fails

views:
	@echo "views: from $(VIEWS_DATABASE)"
	@test -s $(VIEWS_DATABASE) || { echo "views: FAIL, no routed database $(VIEWS_DATABASE)"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs $(VIEWS_CHECKS)

# Copy the insertion delay report, which must be newer than the database and name it at both corners
	@test -s $(VIEWS_INSERTION_REPORT) || \
	  { echo "views: FAIL, no $(VIEWS_INSERTION_REPORT), run make insertion-delay first"; exit 1; }
	@test $(VIEWS_INSERTION_REPORT) -nt $(VIEWS_DATABASE) && \
	  test $$(grep -cxF "Database: $$(realpath $(VIEWS_DATABASE))" $(VIEWS_INSERTION_REPORT)) -eq 2 || \
	  { echo "views: FAIL, $(VIEWS_INSERTION_REPORT) is not of this database at both corners," \
	    "run make insertion-delay first"; exit 1; }
	cp $(VIEWS_INSERTION_REPORT) $(VIEWS)/insertion_delay.rpt

# Copy the layout and check its top cell
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/lagcorr.gds
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  tops = [cell.name for cell in layout.top_cells()]; print("views: lagcorr.gds top cells", tops); \
	  sys.exit(tops != ["lagcorr"])' $(VIEWS)/lagcorr.gds

# Write the abstract and read it back
	@$(call views_step,abstract,,$(VIEWS_OPENROAD))
	@$(call views_step,lef,,$(VIEWS_OPENROAD))

# Copy the netlist, which has no supply pins
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/lagcorr.v
	@grep -q '^module lagcorr ' $(VIEWS)/lagcorr.v || { echo "views: FAIL, lagcorr.v has no module lagcorr"; exit 1; }
	@echo "views: lagcorr.v holds module lagcorr"

# Write the timing model and parasitics of each corner, then read the model back
	@$(call views_step,timing,slow,$(VIEWS_OPENROAD))
	@$(call views_step,liberty,slow,$(VIEWS_STA))
	@$(call views_step,timing,fast,$(VIEWS_OPENROAD))
	@$(call views_step,liberty,fast,$(VIEWS_STA))

# Write the standalone constraints of each mode
	@for mode in func shift; do \
	  $(call views_run,write_sdc_$$mode,SDC_MODE=$$mode SDC_DATABASE=$(VIEWS_DATABASE) \
	    SDC_SPEF_SLOW=$(VIEWS)/lagcorr_slow.spef SDC_SPEF_FAST=$(VIEWS)/lagcorr_fast.spef \
	    SDC_OUTPUT=$(VIEWS)/lagcorr_$$mode.sdc $(VIEWS_OPENROAD) flow/write_sdc.tcl); \
	done

# Check that every view is there
	@for view in lagcorr.gds lagcorr.lef lagcorr.v lagcorr_slow.lib lagcorr_fast.lib lagcorr_slow.spef \
	    lagcorr_fast.spef lagcorr_func.sdc lagcorr_shift.sdc insertion_delay.rpt; do \
	  test -s $(VIEWS)/$$view || { echo "views: FAIL, $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: every view written to $(VIEWS)"

# Check the views as integration uses them
	@$(MAKE) --no-print-directory views-check-sdc
	@$(MAKE) --no-print-directory views-check-model
	@$(MAKE) --no-print-directory views-check-integration
	@echo "views: every check passed"

# Time the routed block under its own constraints and under the standalone
# file, in each mode at each corner
views-check-sdc:
	@for mode in func shift; do for corner in slow fast; do \
	  $(call views_run,check_sdc_block_$${mode}_$$corner,CHECK_BLOCK_SDC=1 CHECK_MODE=$$mode \
	    CHECK_CORNER=$$corner CHECK_DATABASE=$(VIEWS_DATABASE) CHECK_SPEF=$(VIEWS)/lagcorr_$$corner.spef \
	    CHECK_SDC=constraints/lagcorr.sdc CHECK_RESULT=$(VIEWS_CHECKS)/sdc_block_$${mode}_$$corner.txt \
	    $(VIEWS_OPENROAD) scripts/check_sdc.tcl); \
	  $(call views_run,check_sdc_$${mode}_$$corner,CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_DATABASE=$(VIEWS_DATABASE) CHECK_SPEF=$(VIEWS)/lagcorr_$$corner.spef \
	    CHECK_SDC=$(VIEWS)/lagcorr_$$mode.sdc CHECK_RESULT=$(VIEWS_CHECKS)/sdc_$${mode}_$$corner.txt \
	    CHECK_REFERENCE=$(VIEWS_CHECKS)/sdc_block_$${mode}_$$corner.txt $(VIEWS_OPENROAD) scripts/check_sdc.tcl); \
	done; done

# Compare each timing model with flat timing of the routed block at its corner
views-check-model:
	@for corner in slow fast; do \
	  $(call views_run,check_model_flat_$$corner,MODEL_SIDE=flat MODEL_CORNER=$$corner MODEL_VIEWS=$(VIEWS) \
	    MODEL_DATABASE=$(VIEWS_DATABASE) MODEL_RESULT=$(VIEWS_CHECKS)/flat_$$corner.txt \
	    $(VIEWS_OPENROAD) scripts/check_model.tcl); \
	  $(call views_run,check_model_$$corner,MODEL_SIDE=model MODEL_CORNER=$$corner MODEL_VIEWS=$(VIEWS) \
	    MODEL_RESULT=$(VIEWS_CHECKS)/model_$$corner.txt $(VIEWS_STA) scripts/check_model.tcl); \
	done

# Place four instances from the views and time them at each corner
views-check-integration:
	@for corner in slow fast; do \
	  $(call views_run,check_integration_$$corner,INTEGRATION_CORNER=$$corner INTEGRATION_VIEWS=$(VIEWS) \
	    INTEGRATION_DIR=$(VIEWS_CHECKS)/integration $(VIEWS_OPENROAD) scripts/check_integration.tcl); \
	done

# Bad views, each of which must fail its check: the abstract with smp_valid
# and vis_ready swapped, a model with a pin that the design lacks, the
# standalone constraints without the sample budget, the fast model against
# slow flat timing, and in the integration check a model with vis_valid 3 ns
# late and the swapped abstract
VIEWS_FAILS = $(VIEWS)/fails

views-fails:
	rm -rf $(VIEWS_FAILS)
	mkdir -p $(VIEWS_FAILS)/logs $(VIEWS_FAILS)/swapped
	cp $(VIEWS)/logs/ports.txt $(VIEWS_FAILS)/logs/ports.txt
	sed -e 's/\<smp_valid\>/swapped_pin/' -e 's/\<vis_ready\>/smp_valid/' -e 's/\<swapped_pin\>/vis_ready/' \
	  $(VIEWS)/lagcorr.lef > $(VIEWS_FAILS)/lagcorr.lef
	sed 's/pin("vis_last")/pin("vis_first")/' $(VIEWS)/lagcorr_slow.lib > $(VIEWS_FAILS)/lagcorr_slow.lib
	sed -f tests/cases/views_no_sample_budget.sed $(VIEWS)/lagcorr_func.sdc > $(VIEWS_FAILS)/lagcorr_func.sdc
	cp $(VIEWS_CHECKS)/flat_slow.txt $(VIEWS_FAILS)/flat_slow.txt
	python3 tests/cases/views_late_output.py $(VIEWS)/lagcorr_slow.lib $(VIEWS_FAILS)/lagcorr_late_slow.lib
	cp $(VIEWS_FAILS)/lagcorr.lef $(VIEWS)/lagcorr_slow.lib $(VIEWS)/insertion_delay.rpt $(VIEWS_FAILS)/swapped/
	mkdir -p $(VIEWS_FAILS)/no_mean
	cp $(VIEWS)/lagcorr.lef $(VIEWS)/lagcorr_slow.lib $(VIEWS_FAILS)/no_mean/
	sed 's/ *register mean$$//' $(VIEWS)/insertion_delay.rpt > $(VIEWS_FAILS)/no_mean/insertion_delay.rpt

	@echo "views-fails: abstract with swapped pins"
	@if VIEWS_STEP=lef VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_FAILS) $(VIEWS_OPENROAD) flow/views.tcl \
	    > $(VIEWS_FAILS)/logs/lef.log 2>&1; then \
	  echo "views-fails: the swapped pins passed"; exit 1; fi
	grep -E "pin (smp_valid|vis_ready) touches '(east|west)'" $(VIEWS_FAILS)/logs/lef.log

	@echo "views-fails: model with a pin that the design lacks"
	@if VIEWS_STEP=liberty VIEWS_CORNER=slow VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_FAILS) \
	    $(VIEWS_STA) flow/views.tcl > $(VIEWS_FAILS)/logs/liberty_slow.log 2>&1; then \
	  echo "views-fails: the renamed pin passed"; exit 1; fi
	grep "pin vis_first that the design does not" $(VIEWS_FAILS)/logs/liberty_slow.log

	@echo "views-fails: standalone constraints without the sample budget"
	@if CHECK_MODE=func CHECK_CORNER=slow CHECK_DATABASE=$(VIEWS_DATABASE) CHECK_SPEF=$(VIEWS)/lagcorr_slow.spef \
	    CHECK_SDC=$(VIEWS_FAILS)/lagcorr_func.sdc CHECK_RESULT=$(VIEWS_FAILS)/sdc_func_slow.txt \
	    CHECK_REFERENCE=$(VIEWS_CHECKS)/sdc_block_func_slow.txt $(VIEWS_OPENROAD) scripts/check_sdc.tcl \
	    > $(VIEWS_FAILS)/logs/check_sdc.log 2>&1; then \
	  echo "views-fails: the constraints without the sample budget passed"; exit 1; fi
	grep "check_sdc: FAIL, setup is checked at" $(VIEWS_FAILS)/logs/check_sdc.log

	@echo "views-fails: fast model against slow flat timing"
	@if MODEL_SIDE=model MODEL_CORNER=slow MODEL_VIEWS=$(VIEWS) MODEL_LIBRARY=$(VIEWS)/lagcorr_fast.lib \
	    MODEL_RESULT=$(VIEWS_FAILS)/model_slow.txt $(VIEWS_STA) scripts/check_model.tcl \
	    > $(VIEWS_FAILS)/logs/check_model.log 2>&1; then \
	  echo "views-fails: the fast model passed at the slow corner"; exit 1; fi
	grep -m 3 "check_model: FAIL" $(VIEWS_FAILS)/logs/check_model.log

	@echo "views-fails: integration with a late model"
	@if INTEGRATION_CORNER=slow INTEGRATION_VIEWS=$(VIEWS) INTEGRATION_LIBRARY=$(VIEWS_FAILS)/lagcorr_late_slow.lib \
	    INTEGRATION_DIR=$(VIEWS_FAILS)/integration $(VIEWS_OPENROAD) scripts/check_integration.tcl \
	    > $(VIEWS_FAILS)/logs/check_integration_late.log 2>&1; then \
	  echo "views-fails: the late model passed"; exit 1; fi
	grep "check_integration: FAIL, negative slack" $(VIEWS_FAILS)/logs/check_integration_late.log

	@echo "views-fails: integration with the swapped abstract"
	@if INTEGRATION_CORNER=slow INTEGRATION_VIEWS=$(VIEWS_FAILS)/swapped \
	    INTEGRATION_DIR=$(VIEWS_FAILS)/integration $(VIEWS_OPENROAD) scripts/check_integration.tcl \
	    > $(VIEWS_FAILS)/logs/check_integration_swapped.log 2>&1; then \
	  echo "views-fails: the swapped abstract passed"; exit 1; fi
	grep -m 2 "check_integration: FAIL, u_band0/" $(VIEWS_FAILS)/logs/check_integration_swapped.log

	@echo "views-fails: integration with an insertion report that gives no register mean"
	@if INTEGRATION_CORNER=slow INTEGRATION_VIEWS=$(VIEWS_FAILS)/no_mean \
	    INTEGRATION_DIR=$(VIEWS_FAILS)/integration $(VIEWS_OPENROAD) scripts/check_integration.tcl \
	    > $(VIEWS_FAILS)/logs/check_integration_no_mean.log 2>&1; then \
	  echo "views-fails: the report without a register mean passed"; exit 1; fi
	grep "check_integration: FAIL, insertion_delay.rpt gives no register mean" \
	  $(VIEWS_FAILS)/logs/check_integration_no_mean.log
	@echo "views-fails: every bad view failed as expected"
