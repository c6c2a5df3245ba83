# Reference model and bench cases

PYTHON ?= python3
VERIF_DIR := build/verif
SIM_DIR := $(VERIF_DIR)/sim
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TEST ?= workload
SIM_THREADS ?= 4

.PHONY: model cases cases-check sim sim-bad

# self-checks, then a case file with a wrong value that must be rejected
model:
	mkdir -p $(VERIF_DIR)
	$(PYTHON) model/lagcorr_model.py --check tests/cases/model_checks.txt
	@echo "model: tests/cases/model_checks_bad.txt must fail"
	@if $(PYTHON) model/lagcorr_model.py --check tests/cases/model_checks_bad.txt > $(VERIF_DIR)/model_bad.log 2>&1; then \
		echo "model: the self-check accepted tests/cases/model_checks_bad.txt"; exit 1; \
	fi
	@grep "^FAIL" $(VERIF_DIR)/model_bad.log
	@echo "model: the wrong values were rejected"

cases:
	$(PYTHON) tests/cases/generate.py

# regenerate elsewhere and compare with the committed cases. A case line
# may differ from the model only if it is listed with its reason (the list
# holds none since release 1.4's resets case took the model's ID read).
# Failing case: a copy of the committed cases with one line changed, the
# resets case's read of ID back at release 1.3's 0x4C43_0108, must be refused.
CASES_LISTED = tests/cases/locked_differences.txt
CASES_BAD_LINE = 184
CASES_BAD_WORD = 43040000000000004c43010800000000

cases-check:
	rm -rf $(VERIF_DIR)/cases $(VERIF_DIR)/cases_changed
	$(PYTHON) tests/cases/generate.py --out $(VERIF_DIR)/cases
	$(PYTHON) tests/cases/compare_cases.py $(VERIF_DIR)/cases tests/cases $(CASES_LISTED)
	@echo "cases-check: expecting a failure on a changed line"
	mkdir -p $(VERIF_DIR)/cases_changed
	cp tests/cases/*.hex $(VERIF_DIR)/cases_changed/
	sed -i '$(CASES_BAD_LINE)s/.*/$(CASES_BAD_WORD)/' $(VERIF_DIR)/cases_changed/resets.ops.hex
	@if cmp -s tests/cases/resets.ops.hex $(VERIF_DIR)/cases_changed/resets.ops.hex; then \
		echo "cases-check: FAIL, the changed copy equals the committed case"; exit 1; \
	fi
	@if $(PYTHON) tests/cases/compare_cases.py $(VERIF_DIR)/cases $(VERIF_DIR)/cases_changed $(CASES_LISTED) > $(VERIF_DIR)/cases_changed.log; then \
		echo "cases-check: FAIL, the comparison passed with a changed line"; exit 1; \
	fi
	@grep "^cases: FAIL, resets.ops.hex line $(CASES_BAD_LINE) " $(VERIF_DIR)/cases_changed.log
	@echo "cases-check: the changed line was refused"

# one bench run under Verilator, for debugging
$(SIM_DIR)/lagcorr_tb: tb/lagcorr_tb.sv $(wildcard rtl/*.v)
	mkdir -p $(SIM_DIR)
	awk '/^primitive ihp_latch /,/^endprimitive/' $(CELL_MODELS)/sg13g2_udp.v > $(SIM_DIR)/kit_cells.v
	awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $(CELL_MODELS)/sg13g2_stdcell.v >> $(SIM_DIR)/kit_cells.v
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
		-Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL --top-module lagcorr_tb -Mdir $(SIM_DIR) -o lagcorr_tb \
		tb/lagcorr_tb.sv rtl/*.v \
		$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(SIM_DIR)/kit_cells.v > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/lagcorr_tb
	$(SIM_DIR)/lagcorr_tb +test=$(TEST) +period_ns=8.696

# the bench must reject one wrong expected word of the workload, and one wrong vis_valid level after a placed stall
sim-bad: $(SIM_DIR)/lagcorr_tb
	rm -rf $(VERIF_DIR)/bad
	mkdir -p $(VERIF_DIR)/bad/tests
	cp -r tests/cases $(VERIF_DIR)/bad/tests/
	$(PYTHON) -c "import re, sys; p = sys.argv[1]; t = open(p).read(); \
		m = re.search(r'^[0-9a-f]{8}$$', t, re.M); \
		open(p, 'w').write(t[:m.start()] + '%08x' % (int(m.group(0), 16) ^ 1) + t[m.end():])" \
		$(VERIF_DIR)/bad/tests/cases/workload.vis.hex
	cd $(VERIF_DIR)/bad && $(CURDIR)/$(SIM_DIR)/lagcorr_tb +test=workload +period_ns=8.696 > run.log 2>&1 || true
	@grep "^ERROR" $(VERIF_DIR)/bad/run.log | head -3
	@tail -n 20 $(VERIF_DIR)/bad/run.log | grep -q "^BENCH FAIL" || (echo "sim-bad: the bench passed a wrong frame word"; exit 1)
	@echo "sim-bad: the wrong frame word was rejected"
	$(PYTHON) -c "import re, sys; p = sys.argv[1]; t = open(p).read(); \
		m = re.search(r'^35[0-9a-f]{30}$$', t, re.M); \
		open(p, 'w').write(t[:m.end() - 1] + '%x' % (int(t[m.end() - 1], 16) ^ 1) + t[m.end():])" \
		$(VERIF_DIR)/bad/tests/cases/stalls.ops.hex
	cd $(VERIF_DIR)/bad && $(CURDIR)/$(SIM_DIR)/lagcorr_tb +test=stalls +period_ns=8.696 > stall.log 2>&1 || true
	@grep "^ERROR" $(VERIF_DIR)/bad/stall.log | head -3
	@tail -n 20 $(VERIF_DIR)/bad/stall.log | grep -q "^BENCH FAIL" || (echo "sim-bad: the bench passed a wrong stall pattern"; exit 1)
	@echo "sim-bad: the wrong stall pattern was rejected"
