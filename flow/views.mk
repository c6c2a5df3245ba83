# Hand-off views

VIEWS_THREADS ?= 4
VIEWS = $(CURDIR)/build/views
VIEWS_DATABASE = $(FLOW_RESULTS)/6_final.odb
VIEWS_INSERTION_REPORT = $(CHECK_BUILD)/insertion_delay/lagcorr_insertion_delay.rpt
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Run one step of flow/views.tcl, keep its log and show its progress
views_log = $(VIEWS)/logs/$(1)$(if $(2),_$(2)).log
views_step = VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS) \
  $(3) flow/views.tcl > $(views_log) 2>&1; status=$$?; grep '^views:' $(views_log); \
  test $$status -eq 0 || { echo "views: $(1) $(2) failed, see $(views_log)"; exit 1; }

.PHONY: views views-fails

views:
	@echo "views: from $(VIEWS_DATABASE)"
	@test -s $(VIEWS_DATABASE) || { echo "views: FAIL, no routed database $(VIEWS_DATABASE)"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs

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

# Copy the constraints
	cp constraints/lagcorr.sdc $(VIEWS)/lagcorr.sdc

# Copy the insertion delay report, which must be newer than the database and name it at both corners
	@test -s $(VIEWS_INSERTION_REPORT) || \
	  { echo "views: FAIL, no $(VIEWS_INSERTION_REPORT), run make insertion-delay first"; exit 1; }
	@test $(VIEWS_INSERTION_REPORT) -nt $(VIEWS_DATABASE) && \
	  test $$(grep -cxF "Database: $$(realpath $(VIEWS_DATABASE))" $(VIEWS_INSERTION_REPORT)) -eq 2 || \
	  { echo "views: FAIL, $(VIEWS_INSERTION_REPORT) is not of this database at both corners," \
	    "run make insertion-delay first"; exit 1; }
	cp $(VIEWS_INSERTION_REPORT) $(VIEWS)/insertion_delay.rpt

# Check that every view is there
	@for view in lagcorr.gds lagcorr.lef lagcorr.v lagcorr_slow.lib lagcorr_fast.lib lagcorr_slow.spef \
	    lagcorr_fast.spef lagcorr.sdc insertion_delay.rpt; do \
	  test -s $(VIEWS)/$$view || { echo "views: FAIL, $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: every view written to $(VIEWS)"

# The abstract with smp_valid and vis_ready swapped, and a model with a pin
# that the design lacks, each of which must fail
VIEWS_FAILS = $(VIEWS)/fails

views-fails:
	rm -rf $(VIEWS_FAILS)
	mkdir -p $(VIEWS_FAILS)/logs
	cp $(VIEWS)/logs/ports.txt $(VIEWS_FAILS)/logs/ports.txt
	sed -e 's/\<smp_valid\>/swapped_pin/' -e 's/\<vis_ready\>/smp_valid/' -e 's/\<swapped_pin\>/vis_ready/' \
	  $(VIEWS)/lagcorr.lef > $(VIEWS_FAILS)/lagcorr.lef
	sed 's/pin("vis_last")/pin("vis_first")/' $(VIEWS)/lagcorr_slow.lib > $(VIEWS_FAILS)/lagcorr_slow.lib
	@if VIEWS_STEP=lef VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_FAILS) $(VIEWS_OPENROAD) flow/views.tcl \
	    > $(VIEWS_FAILS)/logs/lef.log 2>&1; then \
	  echo "views-fails: the swapped pins passed"; exit 1; fi
	grep -E "pin (smp_valid|vis_ready) touches '(east|west)'" $(VIEWS_FAILS)/logs/lef.log
	@if VIEWS_STEP=liberty VIEWS_CORNER=slow VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_FAILS) \
	    $(VIEWS_STA) flow/views.tcl > $(VIEWS_FAILS)/logs/liberty_slow.log 2>&1; then \
	  echo "views-fails: the renamed pin passed"; exit 1; fi
	grep "pin vis_first that the design does not" $(VIEWS_FAILS)/logs/liberty_slow.log
	@echo "views-fails: both checks failed as expected"
