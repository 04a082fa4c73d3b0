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

# Patched model tests and bench
# The bench's mutants and coverage on the patched RTL run in the whole sign-off of make signoff,
# since CI's time does not hold them.
.PHONY: mask-bench

mask-bench: $(MASK_SRC)/.done
	cd $(MASK_SRC)/model && $(PYTHON) -m unittest test_gms_model
	signoff run signoff/gms_mask.toml --only design,bench --out build/signoff_mask_bench -j 4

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

# The ECO's stages
# Each stage writes its database under build/mask and restarts from the one before. They run in
# release 1.2's environment, from copies of the flow and ECO scripts.
GMS := build/gms

define mask_stage
	mkdir -p $(MASK)/logs $(MASK)/reports $(MASK)/scripts/$(2)
	cp flow/*.tcl eco/*.tcl $(MASK)/scripts/$(2)/
	set -o pipefail; log=$(MASK)/logs/$(2)-$$(date +%Y%m%d-%H%M%S).log; ln -sf $$(basename $$log) $(MASK)/logs/$(2).log; \
		BUILD_DIR=$(CURDIR)/$(MASK) MASK_DIR=$(CURDIR)/$(MASK) GMS_DIR=$(CURDIR)/$(GMS) PROJECT_DIR=$(CURDIR) \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(MASK)/scripts/$(2)/$(1).tcl 2>&1 | tee $$log
endef

.PHONY: mask-logic mask-insert mask-repair mask-route mask-finish mask-views mask-signoff

# Gate patch mapped to the kit's cells
mask-logic: $(MASK)/logic/mask_logic.json

$(MASK)/logic/mask_logic.json: $(call stamp,mask_logic,eco/mask_logic.v eco/mask_logic.tcl)
	mkdir -p $(MASK)/logic $(MASK)/logs
	set -o pipefail; MASK_DIR=$(CURDIR)/$(MASK)/logic PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
		yosys -q -l $(MASK)/logs/mask_logic.log -c eco/mask_logic.tcl
	cat $(MASK)/logic/mask_logic_stat.txt

# Insertion, placement, clocks and scan on release 1.2's final database
mask-insert: $(MASK)/7_1_insert.odb

$(MASK)/m2_taken.txt: $(GMS)/6_final.def eco/m2_map.py
	mkdir -p $(MASK)
	$(PYTHON) eco/m2_map.py $< $@

$(MASK)/7_1_insert.odb: $(GMS)/6_final.odb $(MASK)/logic/mask_logic.json $(MASK)/synth/1_synth.v $(MASK)/m2_taken.txt \
		$(call stamp,mask_insert,eco/mask_insert.tcl eco/mask_sites.tcl)
	$(call mask_stage,mask_insert,7_1_insert)

# Release 1.2's parasitics of the nets that the ECO left alone
$(MASK)/unchanged.spef: $(MASK)/7_1_insert.odb $(GMS)/6_final_ss.spef eco/spef_drop.py
	$(PYTHON) eco/spef_drop.py $(GMS)/6_final_ss.spef $(MASK)/changed_nets.txt $@

# Slew, setup and hold of the new logic
mask-repair: $(MASK)/7_2_repair.odb

$(MASK)/7_2_repair.odb: $(MASK)/7_1_insert.odb $(MASK)/unchanged.spef \
		$(call stamp,mask_repair,eco/mask_repair.tcl eco/mask_sites.tcl flow/load.tcl constraints/gms_func.sdc)
	$(call mask_stage,mask_repair,7_2_repair)

# Routing of the changed nets alone
# The routed database takes the name of release 1.2's ECO output, so that release 1.2's finishing
# stage serves it unchanged. The step routes in rounds (plan, Sector mask ECO): a round that ends
# with violations against held release nets routes them again in the next one. Its thread count
# is pinned, since the detailed router's result depends on it. The release's nets are held as
# ordinary nets without guides, the trunk as special wiring (plan, Sector mask ECO, Routing).
# Each round stops after 12 passes: from the 18th the router rips up held nets too, and in run K27
# it then tripled its faults and stopped on a held net's pin without an access point (DRT-1231).
MASK_ROUTE_THREADS := 8
MASK_ROUTE_PASSES := 12,12,12,12,12,12
MASK_ROUTE_HOLD := ordinary

mask-route: $(MASK)/5_eco.odb

$(MASK)/5_eco.odb: $(MASK)/7_2_repair.odb $(call stamp,mask_route,eco/route_nets.py eco/cell_overlap.py)
	mkdir -p $(MASK)/logs $(MASK)/route
	set -o pipefail; log=$(MASK)/logs/7_3_route-$$(date +%Y%m%d-%H%M%S).log; ln -sf $$(basename $$log) $(MASK)/logs/7_3_route.log; \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -python -exit -threads $(MASK_ROUTE_THREADS) eco/route_nets.py \
		--input $(MASK)/7_2_repair.odb --nets $(MASK)/route_nets.txt --output $@ --threads $(MASK_ROUTE_THREADS) \
		--round-passes $(MASK_ROUTE_PASSES) --hold $(MASK_ROUTE_HOLD) --reuse --openroad $(OPENROAD) --work $(MASK)/route 2>&1 | tee $$log || { rm -f $@; exit 1; }
	set -o pipefail; $(OPENROAD) -python -exit -threads 1 eco/cell_overlap.py --db $@ --cells $(MASK)/eco_cells.txt 2>&1 \
		| tee $(MASK)/logs/7_3_cell_overlap.log || { rm -f $@; exit 1; }

# Fill, netlist, constraints and parasitics, by release 1.2's finishing stage
mask-finish: $(MASK)/6_final.odb

$(MASK)/6_final.odb: $(MASK)/5_eco.odb $(call stamp,mask_finish,flow/finish.tcl flow/load.tcl constraints/gms_func.sdc)
	mkdir -p $(MASK)/rules
	cp $(GMS)/rules/yield_rules.tcl $(MASK)/rules/yield_rules.tcl
	$(call mask_stage,finish,6_final) || { rm -f $@; exit 1; }

# GDS and views, by release 1.2's make rules on the ECO's folder
mask-views: $(MASK)/6_final.odb
	$(MAKE) --no-print-directory BUILD=$(MASK) -o $(MASK)/6_final.odb views

# Worst setup path at SS and hold path at FF through the ECO's cells, on the finished layout
.PHONY: mask-paths

mask-paths: $(MASK)/reports/mask_paths_ss.rpt $(MASK)/reports/mask_paths_ff.rpt

$(MASK)/reports/mask_paths_%.rpt: $(MASK)/6_final.odb eco/mask_paths.tcl
	mkdir -p $(MASK)/logs $(MASK)/reports
	set -o pipefail; BUILD_DIR=$(CURDIR)/$(MASK) MASK_DIR=$(CURDIR)/$(MASK) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
		MASK_PATH_CORNER=$$(echo $* | tr a-z A-Z) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) eco/mask_paths.tcl \
		2>&1 | tee $(MASK)/logs/mask_paths_$*.log

# Sign-off of the ECO, then the project checks and the views check on its database and views
mask-signoff: $(MASK)/6_final.odb mask-views
	status=0; \
	signoff run signoff/gms_mask.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) -k CHECK_DB=$(MASK)/6_final.odb CHECKS=$(MASK)/checks SCAN_CHAINS=$(MASK)/scan_chains.txt \
		checks checks-bad || status=1; \
	$(MAKE) BUILD=$(MASK) -o $(MASK)/6_final.odb check-views check-views-bad || status=1; \
	exit $$status
