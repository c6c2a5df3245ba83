# Scan, reset and clock checks

export CHECK_THREADS ?= 4
FLOW_RESULTS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/lagcorr/base
CHECK_BUILD = $(CURDIR)/build/checks
INSERTION_RUN = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit \
  scripts/insertion_delay.tcl
RESET_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RESET_CHECK = python3 scripts/reset_domains.py --liberty $(RESET_LIBERTY) --

.PHONY: scan-shift scan-shift-fails four-state four-state-fails insertion-delay \
  insertion-delay-fails reset-domains reset-domains-fails spares-report spares-report-fails \
  script-checks

# Flush every scan chain of the final netlist
scan-shift:
	bash scripts/scan_shift_sim.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt \
	  $(CHECK_BUILD)/scan_shift

# The same with one flop bypassed in chain 3, which must fail
scan-shift-fails:
	mkdir -p $(CHECK_BUILD)/scan_shift_fails
	python3 tests/cases/scan_chain_bypass.py $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt \
	  $(CHECK_BUILD)/scan_shift_fails/bypassed.v
	if bash scripts/scan_shift_sim.sh $(CHECK_BUILD)/scan_shift_fails/bypassed.v \
	    $(FLOW_RESULTS)/scan_chains.txt $(CHECK_BUILD)/scan_shift_fails; then \
	  echo "scan-shift-fails: the bypassed chain passed"; exit 1; fi
	grep -q '^scan_shift: chain 3 FAIL' $(CHECK_BUILD)/scan_shift_fails/scan_shift.log
	@echo "scan-shift-fails: failed as expected on chain 3"

# Reset from an unknown state, RTL and synthesized netlist
four-state:
	bash scripts/four_state_sim.sh rtl $(CHECK_BUILD)/four_state_rtl
	bash scripts/four_state_sim.sh $(FLOW_RESULTS)/1_2_yosys.v $(CHECK_BUILD)/four_state

# The netlist with s_axi_bvalid's flop never reset, which must fail
four-state-fails:
	mkdir -p $(CHECK_BUILD)/four_state_fails
	python3 tests/cases/four_state_stuck_flop.py $(FLOW_RESULTS)/1_2_yosys.v \
	  $(CHECK_BUILD)/four_state_fails/stuck.v
	if bash scripts/four_state_sim.sh $(CHECK_BUILD)/four_state_fails/stuck.v \
	    $(CHECK_BUILD)/four_state_fails; then \
	  echo "four-state-fails: the stuck flop passed"; exit 1; fi
	grep -q '^four_state: s_axi_bvalid is x' $(CHECK_BUILD)/four_state_fails/four_state.log
	@echo "four-state-fails: failed as expected on s_axi_bvalid"

# Insertion delay at both corners, one session each; the slow corner holds the limit
insertion-delay:
	mkdir -p $(CHECK_BUILD)/insertion_delay
	status=0; \
	INSERTION_DB=$(FLOW_RESULTS)/6_final.odb INSERTION_CORNER=slow \
	  INSERTION_REPORT=$(CHECK_BUILD)/insertion_delay/slow.rpt $(INSERTION_RUN) || status=1; \
	INSERTION_DB=$(FLOW_RESULTS)/6_final.odb INSERTION_CORNER=fast \
	  INSERTION_REPORT=$(CHECK_BUILD)/insertion_delay/fast.rpt $(INSERTION_RUN) || status=1; \
	cat $(CHECK_BUILD)/insertion_delay/slow.rpt $(CHECK_BUILD)/insertion_delay/fast.rpt \
	  > $(CHECK_BUILD)/insertion_delay/lagcorr_insertion_delay.rpt || status=1; \
	exit $$status

# The slow corner against a limit of 0.5 ns, which must fail
insertion-delay-fails:
	mkdir -p $(CHECK_BUILD)/insertion_delay_fails
	if INSERTION_DB=$(FLOW_RESULTS)/6_final.odb INSERTION_CORNER=slow INSERTION_LIMIT=0.5 \
	    INSERTION_REPORT=$(CHECK_BUILD)/insertion_delay_fails/slow.rpt $(INSERTION_RUN) \
	    > $(CHECK_BUILD)/insertion_delay_fails/run.log 2>&1; then \
	  echo "insertion-delay-fails: a limit of 0.5 ns passed"; exit 1; fi
	grep 'exceeds the limit of 0.500 ns' $(CHECK_BUILD)/insertion_delay_fails/run.log
	@echo "insertion-delay-fails: failed as expected"

# Registers read across clocks must have no asynchronous reset
reset-domains:
	mkdir -p $(CHECK_BUILD)/reset_domains
	set -o pipefail; $(RESET_CHECK) $(FLOW_RESULTS)/1_2_yosys.v | tee $(CHECK_BUILD)/reset_domains/reset_domains.log

# The netlist with STATUS.STOPPED reset from core_rst_n, which must fail
reset-domains-fails:
	mkdir -p $(CHECK_BUILD)/reset_domains_fails
	python3 tests/cases/reset_domain_connect.py $(FLOW_RESULTS)/1_2_yosys.v \
	  $(CHECK_BUILD)/reset_domains_fails/connected.v
	set -o pipefail; if $(RESET_CHECK) $(CHECK_BUILD)/reset_domains_fails/connected.v \
	    | tee $(CHECK_BUILD)/reset_domains_fails/reset_domains.log; then \
	  echo "reset-domains-fails: the connected reset passed"; exit 1; fi
	grep -q '^reset_domains: OFFENDER u_pass_scheduler.sts_stopped ' \
	  $(CHECK_BUILD)/reset_domains_fails/reset_domains.log
	@echo "reset-domains-fails: failed as expected on u_pass_scheduler.sts_stopped"

# Spare groups, their reach over the logic, the tie cells by load kind and
# the clock taps for the spare flops. The taps read the parasitics and
# register means of insertion-delay, which must run first on the same database.
SPARES_INPUTS = SPARES_DB=$(FLOW_RESULTS)/6_final.odb SPARES_TIMING=$(CHECK_BUILD)/insertion_delay
SPARES_RUN = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/spares_report.tcl

spares-report:
	mkdir -p $(CHECK_BUILD)/spares
	$(SPARES_INPUTS) SPARES_REPORT=$(CHECK_BUILD)/spares/lagcorr_spares.rpt \
	  $(SPARES_RUN) > $(CHECK_BUILD)/spares/run.log 2>&1; status=$$?; \
	  grep "^spares_report: \(FAIL\|PASS\|logic\|spare groups\|tie cells\|used\|lost\|taps\)" \
	    $(CHECK_BUILD)/spares/run.log; \
	  exit $$status

# The same with a bad input, each of which must fail: the group nearest the
# middle of the core removed, five spares of one group used with faults, a
# nand2 removed from one group, and no timing from insertion-delay
SPARES_FAILS = $(CHECK_BUILD)/spares_fails

spares-report-fails:
	mkdir -p $(SPARES_FAILS)/patch_faults $(SPARES_FAILS)/type_removed $(SPARES_FAILS)/no_timing
	if $(SPARES_INPUTS) SPARES_CASE=tests/cases/spares_group_removed.tcl \
	    SPARES_REPORT=$(SPARES_FAILS)/lagcorr_spares.rpt $(SPARES_RUN) \
	    > $(SPARES_FAILS)/run.log 2>&1; then \
	  echo "spares-report-fails: the removed group passed"; exit 1; fi
	grep -q "^spares_report: FAIL .* um from every spare group" $(SPARES_FAILS)/run.log
	@echo "spares-report-fails: failed as expected"
	if $(SPARES_INPUTS) SPARES_CASE=tests/cases/spares_patch_faults.tcl \
	    SPARES_REPORT=$(SPARES_FAILS)/patch_faults/lagcorr_spares.rpt $(SPARES_RUN) \
	    > $(SPARES_FAILS)/patch_faults/run.log 2>&1; then \
	  echo "spares-report-fails: the faulty spares passed"; exit 1; fi
	grep "^spares_report: FAIL spare_g53_nand2/B is unconnected" $(SPARES_FAILS)/patch_faults/run.log
	grep "^spares_report: FAIL spare_g53_a21oi/A1 is not tied low by its group, and the output has no load" \
	  $(SPARES_FAILS)/patch_faults/run.log
	grep "^spares_report: FAIL spare_g53_inv/A is on case_undriven, which has no driver" \
	  $(SPARES_FAILS)/patch_faults/run.log
	grep "^spares_report: FAIL net11324 has 2 drivers" $(SPARES_FAILS)/patch_faults/run.log
	grep "^spares_report: FAIL spare_g53_flop/CLK is tied low, which holds the used flop" \
	  $(SPARES_FAILS)/patch_faults/run.log
	@echo "spares-report-fails: the faulty spares failed as expected"
	if $(SPARES_INPUTS) SPARES_CASE=tests/cases/spares_type_removed.tcl \
	    SPARES_REPORT=$(SPARES_FAILS)/type_removed/lagcorr_spares.rpt $(SPARES_RUN) \
	    > $(SPARES_FAILS)/type_removed/run.log 2>&1; then \
	  echo "spares-report-fails: the removed nand2 passed"; exit 1; fi
	grep "^spares_report: FAIL spare_g[0-9]* holds no nand2_1" $(SPARES_FAILS)/type_removed/run.log
	@echo "spares-report-fails: the removed nand2 failed as expected"
	if $(SPARES_INPUTS) SPARES_TIMING=$(SPARES_FAILS)/no_timing \
	    SPARES_REPORT=$(SPARES_FAILS)/no_timing/lagcorr_spares.rpt $(SPARES_RUN) \
	    > $(SPARES_FAILS)/no_timing/run.log 2>&1; then \
	  echo "spares-report-fails: the missing timing passed"; exit 1; fi
	grep "^spares_report: FAIL no insertion delay report" $(SPARES_FAILS)/no_timing/run.log
	@echo "spares-report-fails: the missing timing failed as expected"

# Every check above, with its failing case
script-checks: scan-shift scan-shift-fails four-state four-state-fails insertion-delay \
  insertion-delay-fails reset-domains reset-domains-fails spares-report spares-report-fails
