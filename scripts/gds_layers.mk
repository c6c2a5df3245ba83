# GDS layers that differ between two releases

GDS_LAYERS_THREADS ?= 4
GDS_RELEASE ?= $(CURDIR)/build/flow/results/ihp-sg13g2/lagcorr/base_eco/6_final.gds
GDS_BEFORE ?= $(GDS_RELEASE)
GDS_LAYERS_REPORT ?= build/checks/gds_layers/lagcorr_gds_layers.rpt
GDS_LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_LAYERS_RUN = $(PYTHON_EXE) scripts/gds_layers.py --threads $(GDS_LAYERS_THREADS) \
  --layer-properties $(GDS_LAYER_PROPERTIES)
GDS_LAYERS_CASE = build/checks/gds_layers_case
GDS_LAYERS_FAILS = build/checks/gds_layers_fails

# Print the differing layers of a report, failing on a row without a verdict
gds_layers_differing = awk '$$1 ~ /^[0-9]+\/[0-9]+$$/ { rows++; if ($$NF == "differs") list = list " " $$1; \
  else if ($$NF != "same") bad++ } END { if (bad || !rows) exit 1; print (list == "" ? "none" : substr(list, 2)) }' $(1)

.PHONY: gds-layers gds-layers-case gds-layers-fails

gds-layers:
	@test -n "$(PYTHON_EXE)" || { echo "gds-layers: FAIL, PYTHON_EXE is not set"; exit 1; }
	@test -n "$(GDS_AFTER)" || { echo "gds-layers: FAIL, set GDS_AFTER (GDS_BEFORE is $(GDS_BEFORE))"; exit 1; }
	$(GDS_LAYERS_RUN) --report $(GDS_LAYERS_REPORT) $(GDS_BEFORE) $(GDS_AFTER)

# The release against itself, then against a copy with a Metal3 square added and a Via2 cut removed
gds-layers-case:
	@test -n "$(PYTHON_EXE)" || { echo "gds-layers-case: FAIL, PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(GDS_LAYERS_CASE)
	@echo "gds-layers-case: the release against itself"
	$(GDS_LAYERS_RUN) --report $(GDS_LAYERS_CASE)/self.rpt $(GDS_RELEASE) $(GDS_RELEASE)
	@differing=$$($(call gds_layers_differing,$(GDS_LAYERS_CASE)/self.rpt)) && test "$$differing" = none || \
	  { echo "gds-layers-case: FAIL, the release differs from itself on: $$differing"; exit 1; }
	@grep -qx 'hierarchy: device cells and placements same, routing cells and placements same' \
	  $(GDS_LAYERS_CASE)/self.rpt || { echo "gds-layers-case: FAIL, the release's hierarchy differs from itself"; exit 1; }
	@echo "gds-layers-case: every layer and the hierarchy same"
	$(PYTHON_EXE) tests/cases/gds_metal3_via2.py $(GDS_RELEASE) $(GDS_LAYERS_CASE)/lagcorr_metal3_via2.gds
	$(GDS_LAYERS_RUN) --report $(GDS_LAYERS_CASE)/metal3_via2.rpt $(GDS_RELEASE) \
	  $(GDS_LAYERS_CASE)/lagcorr_metal3_via2.gds
	@differing=$$($(call gds_layers_differing,$(GDS_LAYERS_CASE)/metal3_via2.rpt)) && test "$$differing" = "29/0 30/0" || \
	  { echo "gds-layers-case: FAIL, differing layers are '$$differing', not 29/0 and 30/0 alone"; exit 1; }
	@grep -qx 'differing layers: Via2.drawing 29/0, Metal3.drawing 30/0' $(GDS_LAYERS_CASE)/metal3_via2.rpt || \
	  { echo "gds-layers-case: FAIL, the summary does not name Via2.drawing and Metal3.drawing"; exit 1; }
	@grep -qx 'hierarchy: device cells and placements same, routing cells and placements differ' \
	  $(GDS_LAYERS_CASE)/metal3_via2.rpt || { echo "gds-layers-case: FAIL, the removed via is not reported"; exit 1; }
	@echo "gds-layers-case: Via2.drawing and Metal3.drawing differ, every other layer same"

# A missing file, a truncated copy and a copy with the top cell renamed, each of which must fail
gds-layers-fails:
	@test -n "$(PYTHON_EXE)" || { echo "gds-layers-fails: FAIL, PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(GDS_LAYERS_FAILS)
	rm -f $(GDS_LAYERS_FAILS)/missing.gds
	head -c 4000000 $(GDS_RELEASE) > $(GDS_LAYERS_FAILS)/truncated.gds
	$(PYTHON_EXE) tests/cases/gds_metal3_via2.py --rename-top lagcorr_renamed $(GDS_RELEASE) \
	  $(GDS_LAYERS_FAILS)/renamed.gds
	@for case in missing truncated renamed; do \
	  if $(GDS_LAYERS_RUN) --report $(GDS_LAYERS_FAILS)/$$case.rpt $(GDS_RELEASE) $(GDS_LAYERS_FAILS)/$$case.gds \
	      > $(GDS_LAYERS_FAILS)/$$case.log 2>&1; then \
	    echo "gds-layers-fails: the $$case file passed"; exit 1; fi; \
	  test ! -e $(GDS_LAYERS_FAILS)/$$case.rpt || { echo "gds-layers-fails: the $$case file left a report"; exit 1; }; \
	  grep '^gds_layers: FAIL' $(GDS_LAYERS_FAILS)/$$case.log; \
	done
	@grep -q 'missing.gds is missing or unreadable' $(GDS_LAYERS_FAILS)/missing.log
	@grep -q 'cannot read .*truncated.gds' $(GDS_LAYERS_FAILS)/truncated.log
	@grep -q 'renamed.gds has no cell lagcorr' $(GDS_LAYERS_FAILS)/renamed.log
	@echo "gds-layers-fails: failed as expected on each file"
