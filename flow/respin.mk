# Layout of revision 3 (the respin's stages)
# Revision 3's patched RTL (eco/rev3.mk) in a fresh layout of the top. The
# stages are those of the top, run on the module hsr with the settings of
# flow/hsr.tcl, which takes those of flow/hsr_respin.tcl in this level's
# folder. Spare cells follow placement, and the global and detailed route
# stages time setup and hold as sign-off reads them (flow/scenes.tcl).

RESPIN := $(REV3)
RB := $(BUILD)/$(RESPIN)

.PHONY: place-$(RESPIN) cts-$(RESPIN) grt-$(RESPIN) route-$(RESPIN) final-$(RESPIN) \
	gds-$(RESPIN) views-$(RESPIN) layout-$(RESPIN)

# Layout stages
# $(call respin_stage,STAGE,SCRIPT,INPUTS[,SECOND SCRIPT])
define respin_stage
.PRECIOUS: $(RB)/$(1).stamp $(RB)/$(1).odb
$(RB)/$(1).stamp: $(3) $(LANE_VIEWS) FORCE
	$$(call stage_stamp,hsr,flow/$(2).tcl $(if $(4),flow/$(4).tcl),$(3))
$(RB)/$(1).odb: $(RB)/$(1).stamp
	$$(call layout_stage,$(1),$(2),hsr)
	$(if $(4),$$(call layout_stage,$(4),$(4),hsr))
endef

# The floorplan stage reads the top's own floorplan script too, and takes
# its pins from the placed DEF of revision 1's top, whose floorplan placed
# them for every release.
$(eval $(call respin_stage,1_floorplan,floorplan,$(RB)/synth.v flow/floorplan_top.tcl $(BUILD)/hsr/5_scan_stitch.def,pins_from))
$(eval $(call respin_stage,2_pdn,pdn,$(RB)/1_floorplan.odb))
$(eval $(call respin_stage,3_scan_swap,scan_swap,$(RB)/2_pdn.odb))
$(eval $(call respin_stage,4_place,place,$(RB)/3_scan_swap.odb,spares))
$(eval $(call respin_stage,5_scan_stitch,scan_stitch,$(RB)/4_place.odb))
# The clock tree stage pads the reset pins for removal in shift mode.
$(eval $(call respin_stage,6_cts,cts_scenes,$(RB)/5_scan_stitch.odb constraints/hsr.shift.sdc flow/scenes.tcl,reset_removal))
$(eval $(call respin_stage,7_grt,global_route_scenes,$(RB)/6_cts.odb flow/scenes.tcl $(ROUTER_HOOKS)/respin/hold_repair.tcl))
$(eval $(call respin_stage,8_route,route_scenes,$(RB)/7_grt.odb flow/scenes.tcl $(ROUTER_HOOKS)/respin/routed_repair.tcl))
# The ECO stage also pads the reset pins for removal in shift mode again, on
# the routed wires.
$(eval $(call respin_stage,9_eco,eco,$(RB)/8_route.odb flow/scenes.tcl,removal_eco))
$(eval $(call respin_stage,recover,recover,$(RB)/9_eco.odb,recover_hold))
# The final stage's SPEF, from which the views are written, is OpenROAD's
# extraction (flow/rcx_release.tcl).
$(eval $(call respin_stage,final,finish,$(RB)/recover.odb flow/rcx_extract.tcl,rcx_release))

.PRECIOUS: $(RB)/5_scan_stitch.def $(RB)/5_scan_stitch.v $(RB)/final.def $(RB)/final.v $(RB)/final.spef $(RB)/final.gds
$(RB)/5_scan_stitch.def $(RB)/5_scan_stitch.v: $(RB)/5_scan_stitch.odb ;
$(RB)/final.def $(RB)/final.v $(RB)/final.spef: $(RB)/final.odb ;

place-$(RESPIN): $(RB)/5_scan_stitch.odb ;
cts-$(RESPIN): $(RB)/6_cts.odb ;
grt-$(RESPIN): $(RB)/7_grt.odb ;
route-$(RESPIN): $(RB)/8_route.odb ;
final-$(RESPIN): $(RB)/final.odb ;

# GDS and hand-off views, as for the released top, under the top module's
# name in $(RB)/views
GDS_LEFS_$(RESPIN) = $(GDS_LEFS_hsr)
GDS_LAYOUTS_$(RESPIN) = $(GDS_LAYOUTS_hsr)
GDS_ALLOW_EMPTY_$(RESPIN) = $(GDS_ALLOW_EMPTY_hsr)
gds-$(RESPIN): $(RB)/final.gds ;

.PRECIOUS: $(RB)/hsr.lef $(RB)/hsr_%.lib $(RB)/hsr.%.sdc $(RB)/view_%.stamp
$(RB)/view_lef.stamp: $(RB)/final.odb FORCE
	$(call stage_stamp,hsr,flow/views.tcl,$<)
$(RB)/hsr.lef: $(RB)/view_lef.stamp
	$(call layout_stage,view_lef,views,hsr,VIEW=lef)

$(RB)/view_%.stamp: $(RB)/final.odb $(RB)/final.spef FORCE
	$(call stage_stamp,hsr,flow/views.tcl,$(RB)/final.odb $(RB)/final.spef \
		$(filter constraints/hsr.$*.sdc,$(wildcard constraints/*.sdc)))
$(RB)/hsr_%.lib: $(RB)/view_%.stamp
	$(call layout_stage,view_$*,views,hsr,VIEW=$*)
$(RB)/hsr.%.sdc: $(RB)/view_%.stamp
	$(call layout_stage,view_$*,views,hsr,VIEW=$*)

$(RB)/views/hsr.gds: $(RB)/final.gds
	$(link_view)
$(RB)/views/hsr.v: $(RB)/final.v
	$(link_view)
$(RB)/views/hsr_%.spef: $(RB)/final.spef
	$(link_view)
$(RB)/views/%: $(RB)/%
	$(link_view)

views-$(RESPIN): $(addprefix $(RB)/views/hsr,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),.$(mode).sdc)) ;
layout-$(RESPIN): views-$(RESPIN)

# Equivalence of the routed netlist with revision 3's RTL, the lane and the
# memories compared at their pins
.PHONY: equivalence-$(RESPIN)
.PRECIOUS: $(RB)/equivalence.stamp
$(RB)/equivalence.stamp: $(RB)/final.v FORCE
	$(call stamp,$(REV3_RTL) $< $(EQUIV_INPUTS),"$(EQUIV_VERSION)")
$(RB)/equivalence.pass: $(RB)/equivalence.stamp
	@rm -f $@
	@$(call synth_environment,$(RESPIN)) CLOCKS="clk aclk" $(EQUIV) $(RB)/final.v \
		> $(@D)/equivalence.log 2>&1 || { tail -20 $(@D)/equivalence.log; exit 1; }
	@tail -1 $(@D)/equivalence.log
	@touch $@
equivalence-$(RESPIN): $(RB)/equivalence.pass

# The project's own checks on revision 3
# As for revision 1's top, on revision 3's database and netlist, with the
# lane's views.
.PHONY: own-checks-$(RESPIN) scan-flush-$(RESPIN) reset-x-check-$(RESPIN) flat-timing-$(RESPIN) vt-mix-$(RESPIN) \
	leakage-$(RESPIN) physical-targets-$(RESPIN) cell-kinds-$(RESPIN) recovery-figures-$(RESPIN)
DB_$(RESPIN) ?= $(RB)/final.odb
RESPIN_NETLIST = $(or $(wildcard $(BUILD)/signoff/$(RESPIN)/layout/final.v),$(RB)/final.v)

own-checks-$(RESPIN): equivalence-$(RESPIN) scan-flush-$(RESPIN) reset-x-check-$(RESPIN) flat-timing-$(RESPIN) \
	vt-mix-$(RESPIN) leakage-$(RESPIN) recovery-figures-$(RESPIN) physical-targets-$(RESPIN) cell-kinds-$(RESPIN) \
	hold-groups spare-power

scan-flush-$(RESPIN):
	@SIM="$(SIM)" scripts/scan_flush.sh $(CHECKS_DIR)/scan_flush_$(RESPIN) \
		$(RESPIN_NETLIST) $(RB)/reports/scan_chains.rpt \
		$(SCAN_NETLIST_hsr_lane) $(BUILD)/hsr_lane/reports/scan_chains.rpt

# The patched RTL, then the routed netlist with the lane as RTL
reset-x-check-$(RESPIN):
	@SIM="$(SIM)" scripts/reset_x.sh $(CHECKS_DIR)/reset_x_$(RESPIN)_rtl $(REV3_RTL)
	@SIM="$(SIM)" scripts/reset_x.sh $(CHECKS_DIR)/reset_x_$(RESPIN)_netlist $(RB)/final.v $(LANE_RTL)

flat-timing-$(RESPIN):
	@THREADS=$(THREADS) scripts/flat_timing.sh $(BUILD) $(CHECKS_DIR)/flat_timing_$(RESPIN) $(RESPIN)

vt-mix-$(RESPIN):
	@CHECK_LEVEL=hsr CHECK_DB=$(DB_$(RESPIN)) $(router_check) $(CHECKS_DIR)/vt_mix_$(RESPIN).log scripts/vt_mix.tcl

leakage-$(RESPIN):
	@CHECK_LEVEL=hsr CHECK_DB=$(DB_$(RESPIN)) CHECK_RECORD=$(CHECKS_DIR)/leakage_$(RESPIN).txt \
		$(router_check) $(CHECKS_DIR)/leakage_$(RESPIN).log scripts/leakage.tcl

# Vt mix and leakage at TT before and after recovery
recovery-figures-$(RESPIN):
	@failed=0; \
	for db in $(RB)/9_eco.odb $(RB)/recover.odb; do \
		$(MAKE) --no-print-directory vt-mix-$(RESPIN) leakage-$(RESPIN) DB_$(RESPIN)=$$db || failed=1; \
	done; \
	exit $$failed

physical-targets-$(RESPIN):
	@failed=0; \
	CHECK_LEVEL=hsr CHECK_DB=$(DB_$(RESPIN)) CHECK_PART=channels \
		$(router_check) $(CHECKS_DIR)/channels_$(RESPIN).log scripts/physical_targets.tcl || failed=1; \
	for corner in SS FF; do \
		CHECK_LEVEL=hsr_lane CHECK_DB=$(ROUTED_DB_hsr_lane) CHECK_PART=clocks CHECK_CORNER=$$corner \
			CHECK_WORK=$(CHECKS_DIR)/clocks_$(RESPIN) \
			$(router_check) $(CHECKS_DIR)/clocks_$(RESPIN)_lane_$$corner.log scripts/physical_targets.tcl || failed=1; \
		CHECK_LEVEL=hsr CHECK_DB=$(DB_$(RESPIN)) CHECK_PART=clocks CHECK_CORNER=$$corner \
			CHECK_WORK=$(CHECKS_DIR)/clocks_$(RESPIN) \
			$(router_check) $(CHECKS_DIR)/clocks_$(RESPIN)_$$corner.log scripts/physical_targets.tcl || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "physical targets of revision 3 PASS"; else echo "physical targets of revision 3 FAIL"; exit 1; fi

# Cells by kind, with the spare cells apart, and the bounds on the spare and
# hold cells: the 26 groups of eleven, and run r22's 2,108 hold cells with a
# tenth in hand (runs/r22_respin_hold.rst)
RESPIN_MAX_HOLD_CELLS ?= 2320
RESPIN_SPARE_CELLS ?= 286
cell-kinds-$(RESPIN):
	@CHECK_LEVEL=hsr CHECK_DB=$(DB_$(RESPIN)) CHECK_MAX_HOLD=$(RESPIN_MAX_HOLD_CELLS) CHECK_SPARES=$(RESPIN_SPARE_CELLS) \
		$(router_check) $(CHECKS_DIR)/cell_kinds_$(RESPIN).log scripts/cell_kinds.tcl

# Picture of the top with the spare groups marked, cells other than the
# spares left out
RESPIN_PICTURE_AREA = 0 0 421.632 280.8
doc/images/hsr_rev3_spares.png: $(RB)/final.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 PICTURE_LEFS="$(PICTURE_LEFS_hsr)" \
		PICTURE_HIGHLIGHT="spare_*" PICTURE_AREA="$(RESPIN_PICTURE_AREA)" \
		openroad -no_init -no_splash -exit scripts/picture.tcl > $(RB)/picture.log 2>&1
	$(PYTHON_EXE) scripts/mark_groups.py $@ $(RB)/reports/spares.rpt "$(RESPIN_PICTURE_AREA)"
pictures: doc/images/hsr_rev3_spares.png

# Hold buffers by what they pad, a report for the run records
.PHONY: hold-groups
hold-groups:
	@failed=0; \
	for level in $(RESPIN); do \
		CHECK_LEVEL=$$level CHECK_DB=$(BUILD)/$$level/final.odb CHECK_LANE_VIEWS=$(BUILD)/hsr_lane \
			CHECK_WORK=$(CHECKS_DIR)/hold_groups_$$level \
			$(router_check) $(CHECKS_DIR)/hold_groups_$$level.log scripts/hold_groups.tcl || failed=1; \
	done; \
	exit $$failed

# Power of the spare cells at TT, a report for the specification
.PHONY: spare-power
spare-power:
	@CHECK_LEVEL=$(RESPIN) CHECK_DB=$(RB)/final.odb CHECK_LANE_VIEWS=$(BUILD)/hsr_lane \
		$(router_check) $(CHECKS_DIR)/spare_power.log scripts/spare_power.tcl
