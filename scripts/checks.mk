# Project checks of the targets that sign-off does not measure, included by the root Makefile

CHECKS := build/checks
CHECK_LOGS := $(CHECKS)/logs
CHECK_BAD := $(CHECKS)/bad
CHECK_THREADS := 3

# Inputs, each of which can be given on make's command line
CHECK_DB ?= $(BUILD)/6_final.odb
SKEW_DB ?= $(CHECK_DB)
SYNTH_DB ?= $(BUILD)/2_1_floorplan.odb
FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
RULES_DATA ?= $(BUILD)/rules/yield_rules.tcl
RULE_REPORT ?= $(CHECKS)/rule_report.txt

CHECK_OPENROAD = PROJECT_DIR=$(CURDIR) BUILD_DIR=$(CURDIR)/$(CHECKS) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)

.PHONY: checks checks-bad scan-shift scan-shift-bad clock-skew clock-skew-bad slvt-share slvt-share-bad \
	utilization utilization-bad rule-report rule-report-bad reset-xcheck reset-xcheck-bad \
	shift-crossing shift-crossing-bad eco-trace-bad

checks: scan-shift clock-skew slvt-share utilization rule-report reset-xcheck shift-crossing

checks-bad: scan-shift-bad clock-skew-bad slvt-share-bad utilization-bad rule-report-bad reset-xcheck-bad \
	shift-crossing-bad eco-trace-bad

# Scan shift through every chain of the netlist
scan-shift: $(CHECK_DB) $(SCAN_CHAINS)
	mkdir -p $(CHECK_LOGS)
	set -o pipefail; scripts/scan_shift_sim --db $(CHECK_DB) --chains $(SCAN_CHAINS) \
		--work $(CHECKS)/scan_shift 2>&1 | tee $(CHECK_LOGS)/scan_shift.log

# The simulation must fail on chain 5 once one of its flops is bypassed
scan-shift-bad: $(CHECK_DB) $(SCAN_CHAINS)
	mkdir -p $(CHECK_LOGS) $(CHECK_BAD)
	CHECK_SOURCE_DB=$(CHECK_DB) CHECK_CHAINS=$(SCAN_CHAINS) CHECK_BAD_DB=$(CHECK_BAD)/scan_shift.odb \
		$(CHECK_OPENROAD) tests/cases/scan_shift_bad.tcl
	set -o pipefail; ! scripts/scan_shift_sim --db $(CHECK_BAD)/scan_shift.odb --chains $(SCAN_CHAINS) \
		--work $(CHECKS)/scan_shift_bad 2>&1 | tee $(CHECK_LOGS)/scan_shift_bad.log
	grep -q "^FAIL chain  5 " $(CHECK_LOGS)/scan_shift_bad.log
	@echo "scan-shift-bad: the simulation failed on the broken chain, as it must"

# Core clock skew at both corners
clock-skew: $(SKEW_DB)
	mkdir -p $(CHECK_LOGS)
	status=0; for corner in SS FF; do \
		CHECK_DB=$(SKEW_DB) CHECK_CORNER=$$corner CHECK_REPORT=$(CHECKS)/clock_arrival_$$corner.txt \
			$(CHECK_OPENROAD) scripts/clock_skew.tcl 2>&1 | tee $(CHECK_LOGS)/clock_skew_$$corner.log; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# The skew check must fail once one register is clocked through twelve more buffers
clock-skew-bad: $(SKEW_DB)
	mkdir -p $(CHECK_LOGS) $(CHECK_BAD)
	CHECK_SOURCE_DB=$(SKEW_DB) CHECK_BAD_DB=$(CHECK_BAD)/clock_skew.odb $(CHECK_OPENROAD) tests/cases/clock_skew_bad.tcl
	set -o pipefail; ! CHECK_DB=$(CHECK_BAD)/clock_skew.odb CHECK_CORNER=SS CHECK_REPORT=$(CHECK_BAD)/clock_arrival_SS.txt \
		$(CHECK_OPENROAD) scripts/clock_skew.tcl 2>&1 | tee $(CHECK_LOGS)/clock_skew_bad.log
	grep -q "^FAIL clock_skew SS" $(CHECK_LOGS)/clock_skew_bad.log
	grep -q "SS: clk earliest at .*, latest at skew_probe_register/CLK" $(CHECK_LOGS)/clock_skew_bad.log
	@echo "clock-skew-bad: the check failed on the delayed register, as it must"

# Share of SLVT cells
slvt-share: $(CHECK_DB)
	mkdir -p $(CHECK_LOGS)
	set -o pipefail; CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(CHECK_LOGS)/slvt_share.log

slvt-share-bad: $(CHECK_DB)
	mkdir -p $(CHECK_LOGS) $(CHECK_BAD)
	CHECK_SOURCE_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECK_BAD)/slvt_share.odb $(CHECK_OPENROAD) tests/cases/slvt_share_bad.tcl
	set -o pipefail; ! CHECK_DB=$(CHECK_BAD)/slvt_share.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl 2>&1 \
		| tee $(CHECK_LOGS)/slvt_share_bad.log
	grep -q "^FAIL slvt_share" $(CHECK_LOGS)/slvt_share_bad.log
	@echo "slvt-share-bad: the check failed on the SLVT-heavy copy, as it must"

# An open item of signoff/pending
# A check's miss whose key has a row there leaves the target passing, as sign-off's open items do,
# and the reason is printed. Only the check's own FAIL line counts, so a crash still fails.
pending_miss = { grep -q "^FAIL $(1)" $(2) && grep -q "^$(1)[[:space:]]" signoff/pending && \
	echo "$(1): the miss is open in signoff/pending: $$(sed -n 's/^$(1)[[:space:]]*//p' signoff/pending)"; }

# Starting utilization of the floorplan
utilization: $(SYNTH_DB) $(FLOORPLAN_DB)
	mkdir -p $(CHECK_LOGS)
	set -o pipefail; SYNTH_DB=$(SYNTH_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(CHECK_OPENROAD) scripts/utilization.tcl 2>&1 \
		| tee $(CHECK_LOGS)/utilization.log || $(call pending_miss,utilization,$(CHECK_LOGS)/utilization.log)

# The check must fail on a netlist with cells added and on a floorplan with a shrunk core
utilization-bad: $(SYNTH_DB) $(FLOORPLAN_DB)
	mkdir -p $(CHECK_LOGS) $(CHECK_BAD)/utilization
	for mode in cells core; do \
		CHECK_SYNTH_DB=$(SYNTH_DB) CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_BAD_DIR=$(CHECK_BAD)/utilization \
			CHECK_BAD_MODE=$$mode $(CHECK_OPENROAD) tests/cases/utilization_bad.tcl || exit 1; \
	done
	set -o pipefail; ! SYNTH_DB=$(CHECK_BAD)/utilization/1_synth.odb FLOORPLAN_DB=$(FLOORPLAN_DB) \
		$(CHECK_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(CHECK_LOGS)/utilization_bad_cells.log
	set -o pipefail; ! SYNTH_DB=$(SYNTH_DB) FLOORPLAN_DB=$(CHECK_BAD)/utilization/2_floorplan.odb \
		$(CHECK_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(CHECK_LOGS)/utilization_bad_core.log
	grep -q "^FAIL utilization" $(CHECK_LOGS)/utilization_bad_cells.log
	grep -q "^FAIL utilization" $(CHECK_LOGS)/utilization_bad_core.log
	@echo "utilization-bad: the check failed on both bad inputs, as it must"

# Yield rule report of the routed block
rule-report: $(CHECK_DB) $(RULES_DATA)
	mkdir -p $(CHECK_LOGS)
	set -o pipefail; CHECK_DB=$(CHECK_DB) CHECK_RULES=$(RULES_DATA) CHECK_REPORT=$(RULE_REPORT) \
		$(CHECK_OPENROAD) scripts/check_rules.tcl 2>&1 | tee $(CHECK_LOGS)/rule_report.log

# The rule check must fail on a wire drawn on a reserved track, on two padded cells abutted, on
# a trunk piece near the root moved down to M5 and on a leaf buffer's input net moved down to M4
rule-report-bad: $(CHECK_DB) $(RULES_DATA)
	mkdir -p $(CHECK_LOGS) $(CHECK_BAD)
	for mode in track padding; do \
		CHECK_SOURCE_DB=$(CHECK_DB) CHECK_RULES=$(RULES_DATA) CHECK_BAD_DB=$(CHECK_BAD)/rules_$$mode.odb \
			CHECK_BAD_MODE=$$mode $(CHECK_OPENROAD) tests/cases/rules_bad.tcl || exit 1; \
		set -o pipefail; ! CHECK_DB=$(CHECK_BAD)/rules_$$mode.odb CHECK_RULES=$(RULES_DATA) \
			CHECK_REPORT=$(CHECK_BAD)/rule_report_$$mode.txt $(CHECK_OPENROAD) scripts/check_rules.tcl 2>&1 \
			| tee $(CHECK_LOGS)/rule_report_bad_$$mode.log || exit 1; \
	done
	CHECK_SOURCE_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECK_BAD)/rules_trunk.odb \
		$(CHECK_OPENROAD) tests/cases/rule_report_trunk_bad.tcl
	set -o pipefail; ! CHECK_DB=$(CHECK_BAD)/rules_trunk.odb CHECK_RULES=$(RULES_DATA) \
		CHECK_REPORT=$(CHECK_BAD)/rule_report_trunk.txt $(CHECK_OPENROAD) scripts/check_rules.tcl 2>&1 \
		| tee $(CHECK_LOGS)/rule_report_bad_trunk.log
	grep -q "wire reserved_track_probe .* from reserved track" $(CHECK_BAD)/rule_report_track.txt
	grep -q "padding_probe (.*) .* of it" $(CHECK_BAD)/rule_report_padding.txt
	CHECK_SOURCE_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECK_BAD)/rules_leaf_trunk.odb CHECK_BAD_NET=leaf CHECK_BAD_LAYER=M4 \
		$(CHECK_OPENROAD) tests/cases/rule_report_trunk_bad.tcl
	set -o pipefail; ! CHECK_DB=$(CHECK_BAD)/rules_leaf_trunk.odb CHECK_RULES=$(RULES_DATA) \
		CHECK_REPORT=$(CHECK_BAD)/rule_report_leaf_trunk.txt $(CHECK_OPENROAD) scripts/check_rules.tcl 2>&1 \
		| tee $(CHECK_LOGS)/rule_report_bad_leaf_trunk.log
	grep -qF -f $(CHECK_BAD)/rules_trunk.expected $(CHECK_BAD)/rule_report_trunk.txt
	grep -qF -f $(CHECK_BAD)/rules_leaf_trunk.expected $(CHECK_BAD)/rule_report_leaf_trunk.txt
	@echo "rule-report-bad: the check failed on all four bad databases, as it must"

# Four-state reset simulation of the RTL
reset-xcheck:
	mkdir -p $(CHECK_LOGS)
	set -o pipefail; RESET_XCHECK_WORK=$(CHECKS)/reset_xcheck scripts/reset_xcheck 2>&1 | tee $(CHECK_LOGS)/reset_xcheck.log

reset-xcheck-bad:
	mkdir -p $(CHECK_LOGS)
	set -o pipefail; RESET_XCHECK_WORK=$(CHECKS)/reset_xcheck scripts/reset_xcheck --self-test 2>&1 \
		| tee $(CHECK_LOGS)/reset_xcheck_bad.log

# Shift crossing of chain 15 through its lockup latch
SHIFT_SDC ?= constraints/gms_shift.sdc
SHIFT_SPEF_STEM ?= $(basename $(CHECK_DB))

# Setup and hold from the fabric flop through scan_lockup_15 to the first core flop, at SS and FF
shift-crossing: $(CHECK_DB) $(SCAN_CHAINS) $(SHIFT_SDC)
	mkdir -p $(CHECK_LOGS)
	status=0; for corner in SS FF; do \
		spef=$(SHIFT_SPEF_STEM)_$$(echo $$corner | tr A-Z a-z).spef; \
		CHECK_DB=$(CHECK_DB) CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=$(SHIFT_SDC) \
			CHECK_CHAINS=$(SCAN_CHAINS) CHECK_REPORT=$(CHECKS)/shift_crossing_$$corner.rpt \
			$(CHECK_OPENROAD) scripts/shift_crossing.tcl 2>&1 | tee $(CHECK_LOGS)/shift_crossing_$$corner.log; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# The check must fail with the latch bypassed in a copy of the database, and with the functional
# mode's asynchronous bounds put back into the shift constraints
shift-crossing-bad: $(CHECK_DB) $(SCAN_CHAINS) $(SHIFT_SDC)
	mkdir -p $(CHECK_LOGS) $(CHECK_BAD)
	CHECK_BAD_MODE=bypass CHECK_SOURCE_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECK_BAD)/shift_crossing.odb \
		$(CHECK_OPENROAD) tests/cases/shift_crossing_bad.tcl
	CHECK_BAD_MODE=asynchronous CHECK_FUNC_SDC=constraints/gms_func.sdc CHECK_SDC=$(SHIFT_SDC) \
		CHECK_BAD_SDC=$(CHECK_BAD)/shift_crossing.sdc $(CHECK_OPENROAD) tests/cases/shift_crossing_bad.tcl
	set -o pipefail; ! CHECK_DB=$(CHECK_BAD)/shift_crossing.odb CHECK_CORNER=SS CHECK_SPEF=$(SHIFT_SPEF_STEM)_ss.spef \
		CHECK_SDC=$(SHIFT_SDC) CHECK_CHAINS=$(SCAN_CHAINS) CHECK_REPORT=$(CHECK_BAD)/shift_crossing_bypass_SS.rpt \
		$(CHECK_OPENROAD) scripts/shift_crossing.tcl 2>&1 | tee $(CHECK_LOGS)/shift_crossing_bad_bypass.log
	set -o pipefail; ! CHECK_DB=$(CHECK_DB) CHECK_CORNER=SS CHECK_SPEF=$(SHIFT_SPEF_STEM)_ss.spef \
		CHECK_SDC=$(CHECK_BAD)/shift_crossing.sdc CHECK_CHAINS=$(SCAN_CHAINS) \
		CHECK_REPORT=$(CHECK_BAD)/shift_crossing_asynchronous_SS.rpt \
		$(CHECK_OPENROAD) scripts/shift_crossing.tcl 2>&1 | tee $(CHECK_LOGS)/shift_crossing_bad_asynchronous.log
	grep -q "^FAIL shift_crossing SS" $(CHECK_LOGS)/shift_crossing_bad_bypass.log
	grep -q "core flop hold: negative min slack" $(CHECK_LOGS)/shift_crossing_bad_bypass.log
	grep -q "^FAIL shift_crossing SS" $(CHECK_LOGS)/shift_crossing_bad_asynchronous.log
	grep -q "core flop hold: no constrained min path" $(CHECK_LOGS)/shift_crossing_bad_asynchronous.log
	@echo "shift-crossing-bad: the check failed on the bypassed latch and on the asynchronous bounds, as it must"

# The ECO's clock walk must stop at an open clock pin
eco-trace-bad: $(BUILD)/5_route.odb
	mkdir -p $(CHECK_LOGS)
	set -o pipefail; PROJECT_DIR=$(CURDIR) BUILD_DIR=$(CURDIR)/$(BUILD) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) tests/cases/eco_clock_trace_bad.tcl 2>&1 \
		| tee $(CHECK_LOGS)/eco_clock_trace_bad.log
