# Sector-mask ECO on release 1.2, included by the root Makefile

MASK := build/mask
MASK_SRC := $(MASK)/src

.PHONY: mask-src

# Patched copy of the RTL, the bench and the model
# The frozen files stay as they are. The copy is made again whenever a patch or a frozen file changes.
MASK_INPUTS := eco/rtl.patch $(wildcard eco/bench.patch) $(RTL) tb/gms_tb.sv $(wildcard model/*.py) $(wildcard rtl/models/*.v)

mask-src: $(MASK_SRC)/.done

$(MASK_SRC)/.done: $(call stamp,mask_src,$(MASK_INPUTS))
	rm -rf $(MASK_SRC)
	mkdir -p $(MASK_SRC)/tests
	cp -r rtl tb model $(MASK_SRC)/
	patch -d $(MASK_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	if [ -e eco/bench.patch ]; then patch -d $(MASK_SRC) -p1 --no-backup-if-mismatch < eco/bench.patch; fi
	$(PYTHON) $(MASK_SRC)/model/gen_cases.py --out $(MASK_SRC)/tests/cases
	for run in tests/cases/*/; do \
		diff -rq $$run $(MASK_SRC)/tests/cases/$$(basename $$run) || { echo "mask-src: $$run differs"; exit 1; }; \
	done
	@echo "mask-src: the frozen runs' cases are unchanged"
	touch $@

# Reference netlist of the patched RTL, for equivalence and for the patch's size
# Synthesis runs with release 1.2's settings on the patched copy.
MASK_RTL = $(addprefix $(CURDIR)/$(MASK_SRC)/,$(RTL))
MASK_ORFS_WORK := $(CURDIR)/$(MASK)/synth/orfs

.PHONY: mask-synth

mask-synth: $(MASK)/synth/1_synth.v

$(MASK)/synth/1_synth.v: $(MASK_SRC)/.done $(call stamp,mask_synth,flow/config.mk constraints/gms_func.sdc)
	mkdir -p $(MASK)/synth $(MASK)/logs
	set -o pipefail; $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(MASK_ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
		VERILOG_FILES='$(MASK_RTL)' synth 2>&1 | tee $(MASK)/logs/1_synth.log
	cp $(MASK_ORFS_WORK)/results/asap7/gms/base/synth_stat.txt $(MASK)/synth/synth_stat.txt 2>/dev/null || \
		cp $(MASK_ORFS_WORK)/reports/asap7/gms/base/synth_stat.txt $(MASK)/synth/synth_stat.txt
	$(PYTHON) scripts/synth_cells.py $(MASK)/synth/synth_stat.txt $(MASK)/synth/synth_cells.txt
	cp $(MASK_ORFS_WORK)/results/asap7/gms/base/1_2_yosys.v $@
