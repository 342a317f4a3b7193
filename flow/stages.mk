# Layout stages of both levels, floorplan to GDS, and the hand-off views
# Each stage reads the database of the one before it. The top's floorplan
# needs the lane's abstract and timing views, made from the lane's recovered
# database, and its GDS merges the lane's.

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_scan_swap.odb \
	$(BUILD)/%/4_place.odb $(BUILD)/%/5_scan_stitch.odb $(BUILD)/%/5_scan_stitch.def $(BUILD)/%/5_scan_stitch.v \
	$(BUILD)/%/6_cts.odb $(BUILD)/%/7_grt.odb $(BUILD)/%/8_route.odb $(BUILD)/%/9_eco.odb $(BUILD)/%/recover.odb \
	$(BUILD)/%/final.odb \
	$(BUILD)/%/final.def $(BUILD)/%/final.spef $(BUILD)/%/final.gds
.PHONY: $(addprefix place-,$(LEVELS)) $(addprefix floorplan-check-,$(LEVELS)) views $(addprefix views-,$(LEVELS))
.PHONY: $(addprefix cts-,$(LEVELS)) $(addprefix grt-,$(LEVELS)) $(addprefix route-,$(LEVELS))
.PHONY: $(addprefix recover-,$(LEVELS)) $(addprefix final-,$(LEVELS)) $(addprefix gds-,$(LEVELS)) bumps-hsr

stage_inputs = flow/common.tcl flow/$$*.tcl $$(SDC_$$*)
# The lane's views, read by the top's stages. Defined ahead of its first use,
# since a rule's prerequisites are expanded as the rule is read.
LANE_VIEWS = $(BUILD)/hsr_lane/hsr_lane.lef $(foreach corner,ss tt ff,$(BUILD)/hsr_lane/hsr_lane_$(corner).lib)

# $(call layout_stage,STAGE,SCRIPT[,DESIGN])
define layout_stage
@mkdir -p $(@D)/logs
@echo "$(2) of $(or $(3),$*)"
@DESIGN=$(or $(3),$*) BUILD_DIR=$(@D) THREADS=$(THREADS) ROUTER_HOOKS=$(ROUTER_HOOKS) $(4) \
	$(ROUTER) -exit flow/$(2).tcl \
	> $(@D)/logs/$(1).log 2>&1 || { tail -30 $(@D)/logs/$(1).log; exit 1; }
endef

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl $(stage_inputs)
	$(call layout_stage,1_floorplan,floorplan)

$(BUILD)/hsr/1_floorplan.odb: flow/floorplan_top.tcl $(LANE_VIEWS)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn.tcl $(stage_inputs)
	$(call layout_stage,2_pdn,pdn)

$(BUILD)/%/3_scan_swap.odb: $(BUILD)/%/2_pdn.odb flow/scan_swap.tcl $(stage_inputs)
	$(call layout_stage,3_scan_swap,scan_swap)

$(BUILD)/%/4_place.odb: $(BUILD)/%/3_scan_swap.odb flow/place.tcl $(stage_inputs)
	$(call layout_stage,4_place,place)

$(BUILD)/%/5_scan_stitch.odb $(BUILD)/%/5_scan_stitch.def $(BUILD)/%/5_scan_stitch.v: $(BUILD)/%/4_place.odb flow/scan_stitch.tcl $(stage_inputs)
	$(call layout_stage,5_scan_stitch,scan_stitch)

$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_scan_stitch.odb flow/cts.tcl $(stage_inputs)
	$(call layout_stage,6_cts,cts)

$(BUILD)/%/7_grt.odb: $(BUILD)/%/6_cts.odb flow/global_route.tcl $(stage_inputs)
	$(call layout_stage,7_grt,global_route)

$(BUILD)/%/8_route.odb: $(BUILD)/%/7_grt.odb flow/route.tcl $(stage_inputs)
	$(call layout_stage,8_route,route)

# ECO on the routed top
$(BUILD)/%/9_eco.odb: $(BUILD)/%/8_route.odb flow/eco.tcl $(stage_inputs)
	$(call layout_stage,9_eco,eco)

# Leakage recovery from the last routed database, the ECO's at the top
ROUTED_hsr_lane = $(BUILD)/hsr_lane/8_route.odb
ROUTED_hsr = $(BUILD)/hsr/9_eco.odb

$(BUILD)/%/recover.odb: $$(ROUTED_$$*) flow/recover.tcl $(stage_inputs)
	$(call layout_stage,recover,recover)

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef &: \
	$(BUILD)/%/recover.odb flow/finish.tcl $(stage_inputs)
	$(call layout_stage,9_final,finish)

# GDS
# The DEF is streamed with the kit's layer map and every cell kept as an
# instance of its own layout. The memories have no layout and stay empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_hsr = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	$(BUILD)/hsr_lane/hsr_lane.lef
GDS_LAYOUTS_hsr = $(BUILD)/hsr_lane/final.gds
GDS_ALLOW_EMPTY_hsr = fake.*

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py $$(GDS_LAYOUTS_$$*)
	@echo "gds of $*"
	@DESIGN=$* BUILD_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) GDS_LEFS="$(KIT_LEFS) $(GDS_LEFS_$*)" \
		GDS_LAYOUTS="$(KIT_GDS) $(GDS_LAYOUTS_$*)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY_$*)" \
		$(PYTHON_EXE) flow/gds.py > $(@D)/logs/gds.log 2>&1 || { tail -30 $(@D)/logs/gds.log; exit 1; }

# Hand-off views
# Each is written in a session of its own from the final database: the
# abstract, the timing model at SS, TT and FF, and the constraints of each
# mode. views/ then gathers them with the GDS, the netlist and the SPEF under
# the level's name, as hard links. The kit has one set of extraction rules,
# so the SPEF of every corner is the same extraction.
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
view_files = $(addprefix $(BUILD)/$(1)/views/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),.$(mode).sdc))

define link_view
@mkdir -p $(@D)
@ln -f $< $@
endef

# $(call view_rules,LEVEL)
define view_rules
.PRECIOUS: $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_%.lib $(BUILD)/$(1)/$(1).%.sdc

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/final.odb flow/views.tcl flow/common.tcl flow/$(1).tcl
	$$(call layout_stage,view_lef,views,$(1),VIEW=lef)
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl \
	flow/common.tcl flow/$(1).tcl $(SDC_$(1))
	$$(call layout_stage,view_$$*,views,$(1),VIEW=$$*)
$(BUILD)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl \
	flow/common.tcl flow/$(1).tcl $(SDC_$(1)) constraints/$(1).%.sdc
	$$(call layout_stage,view_$$*,views,$(1),VIEW=$$*)

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final.gds
	$$(link_view)
$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/final.v
	$$(link_view)
$(BUILD)/$(1)/views/$(1)_%.spef: $(BUILD)/$(1)/final.spef
	$$(link_view)
$(BUILD)/$(1)/views/%: $(BUILD)/$(1)/%
	$$(link_view)

views-$(1): $(call view_files,$(1)) ;
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

views: $(addprefix views-,$(LEVELS))

# Supply bumps of the top as sign-off's source points, for signoff/hsr.toml
$(BUILD)/hsr/bumps.toml: $(BUILD)/hsr/2_pdn.odb flow/bumps.tcl flow/common.tcl flow/hsr.tcl
	$(call layout_stage,bumps,bumps,hsr)

bumps-hsr: $(BUILD)/hsr/bumps.toml ;

$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/5_scan_stitch.odb ;
$(addprefix cts-,$(LEVELS)): cts-%: $(BUILD)/%/6_cts.odb ;
$(addprefix grt-,$(LEVELS)): grt-%: $(BUILD)/%/7_grt.odb ;
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/8_route.odb ;
$(addprefix recover-,$(LEVELS)): recover-%: $(BUILD)/%/recover.odb ;
$(addprefix final-,$(LEVELS)): final-%: $(BUILD)/%/final.odb ;
$(addprefix gds-,$(LEVELS)): gds-%: $(BUILD)/%/final.gds ;

# Floorplan and scan targets on the placed design
$(addprefix floorplan-check-,$(LEVELS)): floorplan-check-%: $(BUILD)/%/5_scan_stitch.def scripts/check_floorplan.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) CHECK_DEF=$< $(ROUTER) -exit scripts/check_floorplan.tcl
