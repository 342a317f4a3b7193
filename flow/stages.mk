# Layout stages of both levels, floorplan through placement
# Each stage reads the database of the one before it. The top's floorplan
# needs the lane's abstract and SS timing view, made from the lane's placement.

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_scan_swap.odb \
	$(BUILD)/%/4_place.odb $(BUILD)/%/5_scan_stitch.odb $(BUILD)/%/5_scan_stitch.def $(BUILD)/%/5_scan_stitch.v
.PHONY: $(addprefix place-,$(LEVELS)) $(addprefix floorplan-check-,$(LEVELS)) abstract-hsr_lane

stage_inputs = flow/common.tcl flow/$$*.tcl $$(SDC_$$*)

# $(call layout_stage,STAGE,SCRIPT[,DESIGN])
define layout_stage
@mkdir -p $(@D)/logs
@echo "$(2) of $(or $(3),$*)"
@DESIGN=$(or $(3),$*) BUILD_DIR=$(@D) THREADS=$(THREADS) $(ROUTER) -exit flow/$(2).tcl \
	> $(@D)/logs/$(1).log 2>&1 || { tail -30 $(@D)/logs/$(1).log; exit 1; }
endef

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl $(stage_inputs)
	$(call layout_stage,1_floorplan,floorplan)

$(BUILD)/hsr/1_floorplan.odb: flow/floorplan_top.tcl \
	$(BUILD)/hsr_lane/hsr_lane.lef $(BUILD)/hsr_lane/hsr_lane_ss.lib

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn.tcl $(stage_inputs)
	$(call layout_stage,2_pdn,pdn)

$(BUILD)/%/3_scan_swap.odb: $(BUILD)/%/2_pdn.odb flow/scan_swap.tcl $(stage_inputs)
	$(call layout_stage,3_scan_swap,scan_swap)

$(BUILD)/%/4_place.odb: $(BUILD)/%/3_scan_swap.odb flow/place.tcl $(stage_inputs)
	$(call layout_stage,4_place,place)

$(BUILD)/%/5_scan_stitch.odb $(BUILD)/%/5_scan_stitch.def $(BUILD)/%/5_scan_stitch.v: $(BUILD)/%/4_place.odb flow/scan_stitch.tcl $(stage_inputs)
	$(call layout_stage,5_scan_stitch,scan_stitch)

$(BUILD)/hsr_lane/hsr_lane.lef $(BUILD)/hsr_lane/hsr_lane_ss.lib &: $(BUILD)/hsr_lane/5_scan_stitch.odb flow/abstract.tcl \
	flow/common.tcl flow/hsr_lane.tcl $(SDC_hsr_lane)
	$(call layout_stage,abstract,abstract,hsr_lane)

$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/5_scan_stitch.odb ;
abstract-hsr_lane: $(BUILD)/hsr_lane/hsr_lane.lef ;

# Floorplan and scan targets on the placed design
$(addprefix floorplan-check-,$(LEVELS)): floorplan-check-%: $(BUILD)/%/5_scan_stitch.def scripts/check_floorplan.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) CHECK_DEF=$< $(ROUTER) -exit scripts/check_floorplan.tcl
