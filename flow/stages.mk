# Layout stages of both levels, floorplan to GDS, and the hand-off views
# Each stage reads the database of the one before it. The top's stages read
# the lane's abstract and timing views, made from the lane's recovered
# database, and the top's GDS merges the lane's.

.SECONDEXPANSION:
.PHONY: $(addprefix place-,$(LEVELS)) $(addprefix floorplan-check-,$(LEVELS)) views
.PHONY: $(addprefix cts-,$(LEVELS)) $(addprefix grt-,$(LEVELS)) $(addprefix route-,$(LEVELS))
.PHONY: $(addprefix recover-,$(LEVELS)) $(addprefix final-,$(LEVELS)) $(addprefix gds-,$(LEVELS))
.PHONY: $(addprefix views-,$(LEVELS)) bumps-hsr

# Stamps
# Every stage, view, GDS and the bumps depend on a stamp of their inputs (see
# stamp in the Makefile): the database before them, their scripts, the
# level's constraints, the router's hooks and, at the top, the lane's
# abstract and Liberty. Databases are hashed too, so a stage that is redone
# and writes the same bytes leaves the stages after it standing. A stage of
# the router writes the same database for the same inputs at a fixed thread
# count. Of the level's settings file, a stamp holds the values of those
# settings that the session's scripts name (flow/settings.tcl), so a new
# recovery margin redoes recovery and not the stages before it.
.PRECIOUS: $(foreach stage,1_floorplan 2_pdn 3_scan_swap 4_place 5_scan_stitch 6_cts 7_grt 8_route 9_eco \
	recover final gds,$(BUILD)/%/$(stage).stamp)

LANE_VIEWS = $(BUILD)/hsr_lane/hsr_lane.lef $(foreach corner,ss tt ff,$(BUILD)/hsr_lane/hsr_lane_$(corner).lib)
ROUTER_HOOK_FILES = $(sort $(wildcard $(ROUTER_HOOKS)/*.tcl))
session_files_hsr_lane = flow/common.tcl $(SDC_hsr_lane) /opt/signoff/sdc.tcl $(ROUTER_HOOK_FILES)
session_files_hsr = flow/common.tcl $(SDC_hsr) /opt/signoff/sdc.tcl $(ROUTER_HOOK_FILES) $(LANE_VIEWS)

# $(call stage_stamp,LEVEL,SCRIPTS,OTHER INPUTS)
define stage_stamp
@mkdir -p $(@D)
@{ sha256sum $(3) $(2) $(session_files_$(1)) && echo "$(ROUTER_VERSION)" \
	&& BUILD_DIR=$(@D) tclsh flow/settings.tcl $(1) $(2) flow/common.tcl $(ROUTER_HOOK_FILES); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call layout_stage,STAGE,SCRIPT[,DESIGN[,SETTINGS]])
define layout_stage
@mkdir -p $(@D)/logs
@echo "$(2) of $(or $(3),$*)$(if $(4), ($(4)))"
@DESIGN=$(or $(3),$*) BUILD_DIR=$(@D) THREADS=$(THREADS) ROUTER_HOOKS=$(ROUTER_HOOKS) $(4) \
	$(ROUTER) -exit flow/$(2).tcl \
	> $(@D)/logs/$(1).log 2>&1 || { tail -30 $(@D)/logs/$(1).log; exit 1; }
endef

# Floorplan to routing
# A stage that also writes a DEF or netlist writes them after its database,
# so they stand as its sidecars. Make 4.4 redid a grouped target on every
# call when its stamp was read twice.
.PRECIOUS: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_scan_swap.odb \
	$(BUILD)/%/4_place.odb $(BUILD)/%/5_scan_stitch.odb $(BUILD)/%/5_scan_stitch.def $(BUILD)/%/5_scan_stitch.v \
	$(BUILD)/%/6_cts.odb $(BUILD)/%/7_grt.odb $(BUILD)/%/8_route.odb $(BUILD)/%/9_eco.odb

FLOORPLAN_SCRIPTS_hsr_lane = flow/floorplan.tcl
FLOORPLAN_SCRIPTS_hsr = flow/floorplan.tcl flow/floorplan_top.tcl

$(BUILD)/%/1_floorplan.stamp: $(BUILD)/%/synth.v FORCE
	$(call stage_stamp,$*,$(FLOORPLAN_SCRIPTS_$*),$<)
$(BUILD)/hsr/1_floorplan.stamp: $(LANE_VIEWS)
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.stamp
	$(call layout_stage,1_floorplan,floorplan)

$(BUILD)/%/2_pdn.stamp: $(BUILD)/%/1_floorplan.odb FORCE
	$(call stage_stamp,$*,flow/pdn.tcl,$<)
$(BUILD)/%/2_pdn.odb: $(BUILD)/%/2_pdn.stamp
	$(call layout_stage,2_pdn,pdn)

$(BUILD)/%/3_scan_swap.stamp: $(BUILD)/%/2_pdn.odb FORCE
	$(call stage_stamp,$*,flow/scan_swap.tcl,$<)
$(BUILD)/%/3_scan_swap.odb: $(BUILD)/%/3_scan_swap.stamp
	$(call layout_stage,3_scan_swap,scan_swap)

$(BUILD)/%/4_place.stamp: $(BUILD)/%/3_scan_swap.odb FORCE
	$(call stage_stamp,$*,flow/place.tcl,$<)
$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp
	$(call layout_stage,4_place,place)

$(BUILD)/%/5_scan_stitch.stamp: $(BUILD)/%/4_place.odb FORCE
	$(call stage_stamp,$*,flow/scan_stitch.tcl,$<)
$(BUILD)/%/5_scan_stitch.odb: $(BUILD)/%/5_scan_stitch.stamp
	$(call layout_stage,5_scan_stitch,scan_stitch)
$(BUILD)/%/5_scan_stitch.def: $(BUILD)/%/5_scan_stitch.odb ;
$(BUILD)/%/5_scan_stitch.v: $(BUILD)/%/5_scan_stitch.odb ;

$(BUILD)/%/6_cts.stamp: $(BUILD)/%/5_scan_stitch.odb FORCE
	$(call stage_stamp,$*,flow/cts.tcl,$<)
$(BUILD)/%/6_cts.odb: $(BUILD)/%/6_cts.stamp
	$(call layout_stage,6_cts,cts)

$(BUILD)/%/7_grt.stamp: $(BUILD)/%/6_cts.odb FORCE
	$(call stage_stamp,$*,flow/global_route.tcl,$<)
$(BUILD)/%/7_grt.odb: $(BUILD)/%/7_grt.stamp
	$(call layout_stage,7_grt,global_route)

$(BUILD)/%/8_route.stamp: $(BUILD)/%/7_grt.odb FORCE
	$(call stage_stamp,$*,flow/route.tcl,$<)
$(BUILD)/%/8_route.odb: $(BUILD)/%/8_route.stamp
	$(call layout_stage,8_route,route)

# ECO on the routed top
$(BUILD)/%/9_eco.stamp: $(BUILD)/%/8_route.odb FORCE
	$(call stage_stamp,$*,flow/eco.tcl,$<)
$(BUILD)/%/9_eco.odb: $(BUILD)/%/9_eco.stamp
	$(call layout_stage,9_eco,eco)

# Leakage recovery and finish
# Recovery starts from the last routed database, the ECO's at the top. Its
# hold check at FF fails the stage, and so removes its database.
.PRECIOUS: $(BUILD)/%/recover.odb $(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v \
	$(BUILD)/%/final.spef $(BUILD)/%/final.gds
ROUTED_hsr_lane = $(BUILD)/hsr_lane/8_route.odb
ROUTED_hsr = $(BUILD)/hsr/9_eco.odb

$(BUILD)/%/recover.stamp: $$(ROUTED_$$*) FORCE
	$(call stage_stamp,$*,flow/recover.tcl flow/recover_hold.tcl,$<)
$(BUILD)/%/recover.odb: $(BUILD)/%/recover.stamp
	$(call layout_stage,recover,recover)
	$(call layout_stage,recover_hold,recover_hold)

$(BUILD)/%/final.stamp: $(BUILD)/%/recover.odb FORCE
	$(call stage_stamp,$*,flow/finish.tcl,$<)
$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call layout_stage,9_final,finish)
$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.v: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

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

$(BUILD)/%/gds.stamp: $(BUILD)/%/final.def $$(GDS_LEFS_$$*) $$(GDS_LAYOUTS_$$*) FORCE
	$(call stamp,$< flow/gds.py $(GDS_LEFS_$*) $(GDS_LAYOUTS_$*),GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY_$*)")
$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	@echo "gds of $*"
	@mkdir -p $(@D)/logs
	@DESIGN=$(or $(TOP_$*),$*) BUILD_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) GDS_LEFS="$(KIT_LEFS) $(GDS_LEFS_$*)" \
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
.PRECIOUS: $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_%.lib $(BUILD)/$(1)/$(1).%.sdc $(BUILD)/$(1)/view_%.stamp

$(BUILD)/$(1)/view_lef.stamp: $(BUILD)/$(1)/final.odb FORCE
	$$(call stage_stamp,$(1),flow/views.tcl,$$<)
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/view_lef.stamp
	$$(call layout_stage,view_lef,views,$(1),VIEW=lef)

$(BUILD)/$(1)/view_%.stamp: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef FORCE
	$$(call stage_stamp,$(1),flow/views.tcl,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
		$$(filter constraints/$(1).$$*.sdc,$$(wildcard constraints/*.sdc)))
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/view_%.stamp
	$$(call layout_stage,view_$$*,views,$(1),VIEW=$$*)
$(BUILD)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/view_%.stamp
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
$(BUILD)/hsr/bumps.stamp: $(BUILD)/hsr/2_pdn.odb FORCE
	$(call stage_stamp,hsr,flow/bumps.tcl,$<)
$(BUILD)/hsr/bumps.toml: $(BUILD)/hsr/bumps.stamp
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
