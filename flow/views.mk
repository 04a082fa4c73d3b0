# Privas-GMS hand-off views, included by the root Makefile

# Inputs and outputs, each of which can be given on make's command line
FINAL ?= $(BUILD)/6_final
VIEWS ?= $(BUILD)/views
VIEW_RULES ?= $(BUILD)/rules/yield_rules.tcl
VIEW_CHECK ?= $(BUILD)/views_check
VIEW_EMPTY_CELLS := fake.*

VIEW_FILES := $(addprefix $(VIEWS)/,gms.gds gms.lef gms.v gms_model.sdc gms_func.sdc gms_shift.sdc \
	gms_ss.lib gms_ss_early.lib gms_ss.spef gms_ff.lib gms_ff_early.lib gms_ff.spef)

CHECK_VIEWS = $(KLAYOUT_PYTHON) scripts/check_views --layout $(FINAL).odb --rules $(VIEW_RULES) \
	--empty-cells '$(VIEW_EMPTY_CELLS)' --threads $(NUM_CORES)

.PHONY: views check-views check-views-bad

views: $(VIEW_FILES)

$(VIEW_FILES): export VIEW_SOURCE = $(abspath $(FINAL))
$(VIEW_FILES): export VIEW_DIR = $(abspath $(VIEWS))
$(VIEW_FILES): export VIEW_RULES := $(abspath $(VIEW_RULES))

# Layout, netlist and parasitics as the final stage wrote them
$(VIEWS)/gms.gds: $(FINAL).gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/gms.v: $(FINAL).v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/gms_ss.spef: $(FINAL)_ss.spef
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/gms_ff.spef: $(FINAL)_ff.spef
	mkdir -p $(VIEWS)
	cp $< $@

# Abstract with the reserved tracks open
$(VIEWS)/gms.lef: $(FINAL).odb $(VIEW_RULES) $(call stamp,abstract,flow/abstract.tcl flow/load.tcl)
	$(call stage,abstract,views_abstract)

# Constraints of the timing models
# write_timing_model counts the input driver into every input arc and the output load into every
# output table, which the top then adds again, and it ignores derates. The models are therefore
# written from the functional constraints without drivers, loads and derates.
$(VIEWS)/gms_model.sdc: constraints/gms_func.sdc
	mkdir -p $(VIEWS)
	grep -Ev '^\s*(set_driving_cell|set_load|set_timing_derate)\s' $< > $@

# Timing models, one corner a session, each with its early library
$(VIEWS)/gms_ss.lib $(VIEWS)/gms_ss_early.lib: export VIEW_CORNER = SS
$(VIEWS)/gms_ss.lib $(VIEWS)/gms_ss_early.lib: export VIEW_SDC = $(abspath $(VIEWS)/gms_model.sdc)
$(VIEWS)/gms_ss.lib $(VIEWS)/gms_ss_early.lib &: $(FINAL).odb $(FINAL)_ss.spef $(VIEWS)/gms_model.sdc \
		$(call stamp,views,flow/views.tcl flow/load.tcl)
	$(call stage,views,views_ss)

$(VIEWS)/gms_ff.lib $(VIEWS)/gms_ff_early.lib: export VIEW_CORNER = FF
$(VIEWS)/gms_ff.lib $(VIEWS)/gms_ff_early.lib: export VIEW_SDC = $(abspath $(VIEWS)/gms_model.sdc)
$(VIEWS)/gms_ff.lib $(VIEWS)/gms_ff_early.lib &: $(FINAL).odb $(FINAL)_ff.spef $(VIEWS)/gms_model.sdc \
		$(call stamp,views,flow/views.tcl flow/load.tcl)
	$(call stage,views,views_ff)

# Constraints of each mode, resolved on the final layout
$(VIEWS)/gms_func.sdc: export VIEW_MODE = func
$(VIEWS)/gms_func.sdc: $(FINAL).odb $(FINAL)_ss.spef $(FINAL)_ff.spef constraints/gms_func.sdc \
		$(call stamp,views_sdc,flow/views_sdc.tcl flow/load.tcl)
	$(call stage,views_sdc,views_func_sdc)

$(VIEWS)/gms_shift.sdc: export VIEW_MODE = shift
$(VIEWS)/gms_shift.sdc: $(FINAL).odb $(FINAL)_ss.spef $(FINAL)_ff.spef constraints/gms_shift.sdc \
		$(call stamp,views_sdc,flow/views_sdc.tcl flow/load.tcl)
	$(call stage,views_sdc,views_shift_sdc)

# Views against the final layout
check-views: views
	mkdir -p $(LOGS)
	set -o pipefail; $(CHECK_VIEWS) --views $(VIEWS) --work $(VIEW_CHECK)/good 2>&1 | tee $(LOGS)/check_views.log

# The check must fail on an abstract with an obstruction over a reserved track and a moved pin,
# a slow corner model with one arc off, and a GDS without one cell
check-views-bad: views
	mkdir -p $(LOGS)
	$(KLAYOUT_PYTHON) tests/cases/views_bad.py --views $(VIEWS) --rules $(VIEW_RULES) --out $(VIEW_CHECK)/bad_views \
		2>&1 | tee $(LOGS)/check_views_bad.log
	set -o pipefail; ! $(CHECK_VIEWS) --views $(VIEW_CHECK)/bad_views --work $(VIEW_CHECK)/bad --corners SS \
		2>&1 | tee -a $(LOGS)/check_views_bad.log
	grep -q "^FAIL abstract: M6 obstruction .* on reserved track" $(LOGS)/check_views_bad.log
	grep -q "^FAIL abstract: pin ro_in\[100\] moved" $(LOGS)/check_views_bad.log
	grep -q "^FAIL router: Short on .*reserved_M6" $(LOGS)/check_views_bad.log
	grep -q "^FAIL timing SS: calo_valid setup rise slack" $(LOGS)/check_views_bad.log
	grep -q "^FAIL gds: cell .* missing from the GDS" $(LOGS)/check_views_bad.log
	@echo "check-views-bad: the check failed on every bad view, as it must"
