# lagcorr build

SHELL := /bin/bash
export TMPDIR ?= /tmp
JOBS ?= 8
SIGNOFF_CONFIG := signoff/lagcorr.toml
SIGNOFF_OUT := build/signoff

.PHONY: help bench bench-ci early four-state-ci check ci signoff signoff-start signoff-run drc-full picture clean

help:
	@echo "targets: model cases bench ci-flow ci signoff views clean (and the flow stages in flow/flow.mk)"

-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk
-include flow/views.mk
-include flow/eco.mk
-include flow/patch.mk
-include scripts/gds_layers.mk

# run the bench, mutants and coverage of the sign-off command on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# the sign-off command's function checks, as CI runs them
bench-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# constraints and taps on the placed database, in every mode and corner
early:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DATABASE) --out $(SIGNOFF_OUT)/early

# reset from an unknown state on the synthesized netlist, and its failing case
four-state-ci:
	bash scripts/four_state_sim.sh $(FLOW_RESULTS)/1_2_yosys.v $(CURDIR)/build/checks/four_state
	$(MAKE) --no-print-directory four-state-fails

# the README's test command: what CI runs on every landing
check: model cases-check bench-ci ci-flow early four-state-ci reset-domains reset-domains-fails
	@echo "check: all passed"

ci:
	bash .ci/run

# Rebuild everything from the committed files: release 1.3's database, the
# metal patch of release 1.4 beside the start database's sign-off, then the
# whole sign-off and the project's own checks
RELEASE_VARIANT := metal14

signoff:
	rm -rf build/flow build/signoff build/checks build/views
	@echo "signoff: flow from $$(date -u +%T)"
	$(MAKE) final
	@echo "signoff: ECO from $$(date -u +%T)"
	$(MAKE) eco ECO_FROM=base ECO_VARIANT=base_eco
	@echo "signoff: patch and start sign-off from $$(date -u +%T)"
	$(MAKE) -j 2 patch signoff-start PATCH_FROM=base_eco PATCH_VARIANT=$(RELEASE_VARIANT)
	@echo "signoff: sign-off and own checks from $$(date -u +%T)"
	$(MAKE) signoff-run
	@echo "signoff: done at $$(date -u +%T)"

# Sign-off of the start database against release 1.3's RTL. The bench, its
# netlist run and the goal on the bench's block time are left out, since the
# cases follow release 1.4's ID.
START_BUILD = build/signoff_start
START_JOBS ?= 6
START_CHECKS = design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

signoff-start: base-rtl
	mkdir -p $(START_BUILD)
	python3 -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = ['build/rtl-1.3/' + name.split('/')[-1] for name in design['files']]; \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $(START_BUILD)/design.json
	sed 's|^design = "design.json"$$|design = "$(START_BUILD)/design.json"|' $(SIGNOFF_CONFIG) > $(START_BUILD)/lagcorr.toml
	grep -qx 'design = "$(START_BUILD)/design.json"' $(START_BUILD)/lagcorr.toml
	signoff run $(START_BUILD)/lagcorr.toml -j $(START_JOBS) -D flow_variant=base_eco --only $(START_CHECKS) \
	  --out $(SIGNOFF_OUT)/start

# RECORD=1 writes the run's figures to runs/signoff.csv
signoff-run:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) -D flow_variant=$(RELEASE_VARIANT) --out $(SIGNOFF_OUT)/lagcorr \
	  $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory script-checks FLOW_VARIANT=$(RELEASE_VARIANT) || status=1; \
	$(MAKE) --no-print-directory views views-fails FLOW_VARIANT=$(RELEASE_VARIANT) || status=1; \
	$(MAKE) --no-print-directory gds-layers gds-layers-case gds-layers-fails \
	  GDS_AFTER=$(CURDIR)/build/flow/results/ihp-sg13g2/lagcorr/$(RELEASE_VARIANT)/6_final.gds || status=1; \
	exit $$status

# The kit's extra DRC rules too, once on the release database. They run on
# one core for over half an hour, so the sign-off configuration leaves them out.
DRC_FULL = build/drc_full

drc-full:
	mkdir -p $(DRC_FULL)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_FULL)/lagcorr.toml
	grep -qx 'extra_rules = true' $(DRC_FULL)/lagcorr.toml
	signoff run $(DRC_FULL)/lagcorr.toml -j 4 -D flow_variant=$(RELEASE_VARIANT) --only drc --out $(SIGNOFF_OUT)/drc_full

clean:
	rm -rf build/*

# layout picture for the README, from the final GDS
picture:
	klayout -zz -r scripts/layout_picture.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd spares=build/checks/spares/lagcorr_spares.rpt -rd png=doc/layout.png
