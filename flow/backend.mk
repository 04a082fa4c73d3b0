# Privas-GMS back end, included by the root Makefile

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEWS := $(BUILD)/views
STREAM_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_LEF)/fakeram7_256x32.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: cts grt route eco finish gds

# Clock tree, balance and timing repair
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(call stamp,cts,flow/cts.tcl flow/balance.tcl flow/trunk.tcl flow/load.tcl flow/setup_rules.tcl constraints/gms_func.sdc)
	$(call stage,cts,4_cts)

# Global route and repair on its parasitics
grt: $(BUILD)/5_1_grt.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(call stamp,grt,flow/grt.tcl flow/trunk.tcl flow/load.tcl flow/setup_rules.tcl constraints/gms_func.sdc)
	$(call stage,grt,5_1_grt)

# Global and detailed routing
route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(call stamp,route,flow/route.tcl flow/route_trunk.tcl flow/route_trunk_even.tcl \
		flow/route_trunk_odd.tcl flow/route_trunk_leaf.tcl flow/route_detail.tcl flow/trunk.tcl flow/trunk_route.tcl \
		flow/load.tcl flow/setup_rules.tcl)
	$(call stage,route,5_route)
	$(call stage,route_trunk_even,5_route_trunk_even)
	$(call stage,route_trunk_odd,5_route_trunk_odd)
	$(call stage,route_trunk_leaf,5_route_trunk_leaf)
	$(call stage,route_detail,5_route_detail)

# Timing ECO on the routed block
# The stage stops unless every net is routed and the detailed router left no violation.
eco: $(BUILD)/5_eco.odb

$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb $(call stamp,eco,flow/eco.tcl flow/eco_hold.tcl flow/eco_hold_setup.tcl \
		flow/eco_lib.tcl flow/eco_apply.tcl flow/load.tcl flow/setup_rules.tcl constraints/gms_func.sdc)
	$(call stage,eco,5_eco)
	$(call stage,eco_hold,5_eco_hold)
	$(call stage,eco_hold_setup,5_eco_hold_setup)
	$(call stage,eco_apply,5_eco_apply)

# Fill, netlist, constraints and parasitics
# The stage writes its database before extraction, so a failure later in it removes the database.
finish: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/5_eco.odb $(call stamp,finish,flow/finish.tcl flow/load.tcl constraints/gms_func.sdc)
	$(call stage,finish,6_final) || { rm -f $@; exit 1; }

# The recipe makes make look at these files again once the stage has written them. Without one,
# a rebuilt database left the old GDS and views in place.
$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc $(BUILD)/6_final_ss.spef $(BUILD)/6_final_ff.spef: $(BUILD)/6_final.odb
	@test -e $@

# GDS from a finished DEF and the cell layouts
# The SRAM abstracts have no layout, so their cells stay empty.
gds: $(BUILD)/6_final.gds

$(BUILD)/%_final.gds: $(BUILD)/%_final.def $(call stamp,gds,scripts/stream_gds.py)
	mkdir -p $(LOGS)
	set -o pipefail; log=$(LOGS)/$*_gds-$$(date +%Y%m%d-%H%M%S).log; ln -sf $$(basename $$log) $(LOGS)/$*_gds.log; \
		$(KLAYOUT_PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< --top gms \
		--lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty 'fake.*' --out $@ 2>&1 | tee $$log || { rm -f $@; exit 1; }

# Hand-off views and their check
include flow/views.mk
