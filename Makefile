# Privas-GMS build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
NUM_CORES := 8

BUILD := build/gms
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/gms/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/gms/base
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Content stamps
# Each stage depends on a stamp of its inputs' content, which is rewritten only when that content
# changes, so that a fresh checkout with new file dates rebuilds nothing that is still current.
stamp = $(shell mkdir -p $(BUILD)/stamps; sha256sum $(2) | cmp -s - $(BUILD)/stamps/$(1) || \
	sha256sum $(2) > $(BUILD)/stamps/$(1))$(BUILD)/stamps/$(1)

# Run one OpenROAD stage and keep its log, one file a run
# The stage runs from a copy of the flow scripts, because OpenROAD reads its script as it goes.
define stage
	mkdir -p $(LOGS) $(REPORTS) $(BUILD)/scripts/$(2)
	cp flow/*.tcl $(BUILD)/scripts/$(2)/
	set -o pipefail; log=$(LOGS)/$(2)-$$(date +%Y%m%d-%H%M%S).log; ln -sf $$(basename $$log) $(LOGS)/$(2).log; \
		BUILD_DIR=$(CURDIR)/$(BUILD) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FLOW_CI=$(FLOW_CI) \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(BUILD)/scripts/$(2)/$(1).tcl 2>&1 | tee $$log
endef

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-bad check-scan-sync-bad check-port-buffers-bad check-constraints-bad early ci signoff clean

# Synthesis
synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(call stamp,synth,$(RTL) flow/config.mk constraints/gms_func.sdc)
	mkdir -p $(LOGS) $(REPORTS)
	set -o pipefail; log=$(LOGS)/1_synth-$$(date +%Y%m%d-%H%M%S).log; ln -sf $$(basename $$log) $(LOGS)/1_synth.log; \
		$(ORFS) synth 2>&1 | tee $$log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt
	$(PYTHON) scripts/synth_cells.py $(REPORTS)/synth_stat.txt $(REPORTS)/synth_cells.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Floorplan, pins, macros, taps and power grid
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.odb $(call stamp,floorplan,flow/load.tcl flow/floorplan.tcl flow/setup_rules.tcl constraints/gms_func.sdc)
	$(call stage,floorplan,2_1_floorplan)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_floorplan.odb $(call stamp,pdn,flow/pdn.tcl)
	$(call stage,pdn,2_2_pdn)

# Scan, global placement, repair and detailed placement
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(call stamp,place,flow/place.tcl flow/scan.tcl flow/load.tcl flow/setup_rules.tcl constraints/gms_func.sdc)
	$(call stage,place,3_place)
	$(KLAYOUT_PYTHON) scripts/layout_image.py $(BUILD)/3_place.def $(REPORTS)/3_place.png \
		$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(PLATFORM_LEF)/fakeram7_256x32.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef

# Floorplan and scan targets of the placed design
CHECK = PROJECT_DIR=$(CURDIR) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/3_place.odb
	set -o pipefail; CHECK_DIR=$(CURDIR)/$(BUILD) $(CHECK) 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a turned bank and a misplaced pin
check-floorplan-bad: $(BUILD)/3_place.odb
	mkdir -p $(BUILD)/check_bad
	CHECK_SOURCE=$(CURDIR)/$(BUILD) CHECK_DIR=$(CURDIR)/$(BUILD)/check_bad \
		$(OPENROAD) -exit -no_init tests/cases/floorplan_bad.tcl 2>&1 | tee $(LOGS)/check_floorplan_bad.log
	CHECK_DIR=$(CURDIR)/$(BUILD)/check_bad $(CHECK) 2>&1 | tee -a $(LOGS)/check_floorplan_bad.log; \
		test $${PIPESTATUS[0]} -ne 0
	grep -q "^FAIL macros_banks" $(LOGS)/check_floorplan_bad.log
	grep -q "^FAIL pins_scan" $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the bad floorplan, as it must"

# The check must fail on a chain that ends on a synchronizer's first stage
check-scan-sync-bad: $(BUILD)/3_place.odb
	mkdir -p $(LOGS) $(BUILD)/check_scan_sync_bad
	set -o pipefail; CHECK_SOURCE=$(CURDIR)/$(BUILD) CHECK_DIR=$(CURDIR)/$(BUILD)/check_scan_sync_bad \
		$(OPENROAD) -exit -no_init tests/cases/scan_sync_bad.tcl 2>&1 | tee $(LOGS)/check_scan_sync_bad.log
	CHECK_DIR=$(CURDIR)/$(BUILD)/check_scan_sync_bad $(CHECK) 2>&1 | tee -a $(LOGS)/check_scan_sync_bad.log; \
		test $${PIPESTATUS[0]} -ne 0
	grep -q "^FAIL scan_synchronizers" $(LOGS)/check_scan_sync_bad.log
	grep -q "^PASS scan_chains" $(LOGS)/check_scan_sync_bad.log
	@echo "check-scan-sync-bad: the check failed on the restitched chain, as it must"

# The check must fail on an input port whose buffer was removed
check-port-buffers-bad: $(BUILD)/3_place.odb
	mkdir -p $(LOGS) $(BUILD)/check_port_buffers_bad
	set -o pipefail; CHECK_SOURCE=$(CURDIR)/$(BUILD) CHECK_DIR=$(CURDIR)/$(BUILD)/check_port_buffers_bad \
		$(OPENROAD) -exit -no_init tests/cases/port_buffer_bad.tcl 2>&1 | tee $(LOGS)/check_port_buffers_bad.log
	CHECK_DIR=$(CURDIR)/$(BUILD)/check_port_buffers_bad $(CHECK) 2>&1 | tee -a $(LOGS)/check_port_buffers_bad.log; \
		test $${PIPESTATUS[0]} -ne 0
	grep -q "^FAIL port_buffers: .*hwrite" $(LOGS)/check_port_buffers_bad.log
	@echo "check-port-buffers-bad: the check failed on the unbuffered port, as it must"

# The constraint checks must refuse an unconstrained input and a misspelled port
check-constraints-bad: $(BUILD)/1_synth.odb
	set -o pipefail; BUILD_DIR=$(CURDIR)/$(BUILD) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -exit -no_init tests/cases/constraints_bad.tcl 2>&1 | tee $(LOGS)/check_constraints_bad.log

# Constraints and taps of the placed design, in every mode and corner
early: $(BUILD)/3_place.odb
	signoff run signoff/gms.toml --early $(BUILD)/3_place.odb

# Synthesis through placement, with the floorplan check and its bad input
flow-ci: synth check-constraints-bad floorplan place check-floorplan check-floorplan-bad \
	check-scan-sync-bad check-port-buffers-bad utilization utilization-bad early

# Continuous integration
# Its own build folder, and placement without the timing-driven passes and setup repair
FLOW_CI ?= 0

ci:
	$(MAKE) BUILD=build/ci FLOW_CI=1 model-test cases bench flow-ci

# Whole sign-off of the routed block, then the project checks and the views check
# Every check runs, however many fail, and the target fails if any did.
signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds views
	status=0; \
	signoff run signoff/gms.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) -k CHECK_DB=$(BUILD)/6_final.odb checks checks-bad || status=1; \
	$(MAKE) check-views check-views-bad || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

include tb/bench.mk
include scripts/checks.mk
include flow/backend.mk
