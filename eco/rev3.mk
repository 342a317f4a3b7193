# Revision 3 of the top (release 1.3), a metal-only ECO on release 1.2
# Revision 3's sources are a copy of revision 2's patched RTL and bench under
# $(BUILD)/eco/hsr_rev3 with the rev3 patches of this folder applied. Its
# layout is release 1.2's final database with spare cells rewired
# (flow/spare_eco.tcl).

REV3 := hsr_rev3
REV3_SOURCE := $(BUILD)/eco/$(REV3)
REV3_PATCHES := $(sort $(wildcard eco/rev3_*.patch))
REV3_RTL := $(addprefix $(REV3_SOURCE)/,$(RTL))
REV3_TB := $(addprefix $(REV3_SOURCE)/,$(sort $(wildcard tb/*.sv)))
R3 := $(BUILD)/$(REV3)

.PHONY: rev3-source
.PRECIOUS: $(REV3_SOURCE)/source.stamp $(REV3_SOURCE)/applied

# Patched copy of revision 2's sources
$(REV3_SOURCE)/source.stamp: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(ECO_RTL) $(ECO_TB) $(REV3_PATCHES),)

$(REV3_SOURCE)/applied: $(REV3_SOURCE)/source.stamp
	@rm -rf $(REV3_SOURCE)/rtl $(REV3_SOURCE)/tb $@
	@mkdir -p $(REV3_SOURCE)/rtl $(REV3_SOURCE)/tb
	@cp $(ECO_RTL) $(REV3_SOURCE)/rtl/
	@cp $(ECO_TB) $(REV3_SOURCE)/tb/
	@for file in $(REV3_PATCHES); do \
		patch --quiet --forward --no-backup-if-mismatch -p1 -d $(REV3_SOURCE) < $$file \
			|| { echo "$$file does not apply" >&2; exit 1; }; \
	done
	@echo "revision 3 sources in $(REV3_SOURCE) ($(notdir $(REV3_PATCHES)))"
	@touch $@

$(REV3_RTL) $(REV3_TB): $(REV3_SOURCE)/applied ;

rev3-source: $(REV3_SOURCE)/applied

# Bench runs of revision 3
# Every run of revision 2 on the patched RTL and bench. The checks of
# first_overflow_lane that the bench patch adds run in lane_overflow, after
# revision 2's, since the design file lists twelve runs at most.
REV3_BENCH_RUNS := $(ECO_BENCH_RUNS)
REV3_BENCH_FILES := $(REV3_RTL) sim/fakeregfile_128x64.v sim/fakeram7_64x256.v $(KIT_SEQUENTIAL_MODEL) \
	$(REV3_SOURCE)/tb/hsr_model.sv $(REV3_SOURCE)/tb/hsr_tb.sv
REV3_TESTS := $(foreach run,$(REV3_BENCH_RUNS),test-rev3-$(firstword $(subst :, ,$(run))))
.PHONY: $(REV3_TESTS) test-rev3

$(BUILD)/tests/rev3_files.f: $(REV3_SOURCE)/applied FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(REV3_BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV3_TESTS): test-rev3-%: $(BUILD)/tests/rev3_files.f
	@seed=$(lastword $(subst :, ,$(filter $*:%,$(REV3_BENCH_RUNS)))); \
	log=$(BUILD)/tests/rev3_$*.log; \
	$(call SIM_RUN,$<,hsr_tb) +test=$* +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	last=$$(tail -1 $$log); \
	grep -h '^FIGURE' $$log || true; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS rev3 $*"; \
	else echo "FAIL rev3 $* (exit $$status): $$last"; grep -m5 -E 'ERROR|Error|error' $$log; exit 1; fi

test-rev3: $(REV3_TESTS)
test: $(REV3_TESTS)

# The bench against copies of revision 3's RTL with the field's rule broken:
# the highest lane wins, a later drop overwrites the field, or a drop that
# meets the clear keeps the old lane. Each must fail the lane_overflow run.
.PHONY: bench-rev3-broken
bench-rev3-broken: $(BUILD)/tests/rev3_files.f
	@eco/rev3_broken.sh $(BUILD)/tests/rev3_broken $< $(SIM) -nospecify

# Synthesis of revision 3
# The released top's script and settings on the patched RTL. The netlist is
# the reference of the ECO's checks and proofs; no cell of it is placed.
TOP_$(REV3) := hsr
RTL_$(REV3) := $(REV3_RTL)
SDC_$(REV3) := $(SDC_hsr)
BLACKBOXES_$(REV3) := $(BLACKBOXES_hsr)
RESETS_$(REV3) := $(RESETS_hsr)
$(R3)/synth.stamp: $(REV3_SOURCE)/applied

.PHONY: synth-$(REV3)
synth-$(REV3): $(R3)/synth.v ;

# The change on the spare cells
# flow/spare_eco.py maps the change (rev3_spares.v, bound to the release's
# nets by rev3_spares.tsv) onto the spare groups and proves it against the
# synthesis, flow/spare_eco.tcl routes the changed nets with every other net
# held, flow/splice_def.py splices the new wire into the release's DEF, and
# flow/spare_eco_final.tcl checks the result and times it.
REV3_CHANGE := eco/rev3_spares.v eco/rev3_spares.tsv
.PRECIOUS: $(R3)/spare_edits.stamp $(R3)/spare_edits.tcl $(R3)/spare_eco.stamp \
	$(R3)/final.odb $(R3)/final.def $(R3)/final.v $(R3)/final.spef

$(R3)/spare_edits.stamp: $(R3)/synth.v $(RB)/final.v $(RB)/final.def $(BUILD)/hsr_lane/hsr_lane_ss.lib FORCE
	$(call stamp,$(R3)/synth.v $(RB)/final.v $(RB)/final.def flow/spare_eco.py flow/eco_cones.py \
		$(REV3_CHANGE) $(ECO_LIBERTY),)
$(R3)/spare_edits.tcl: $(R3)/spare_edits.stamp
	@mkdir -p $(@D)/reports
	@$(PYTHON_EXE) flow/spare_eco.py --database $(RB)/final.v --def $(RB)/final.def --new $(R3)/synth.v \
		--liberty $(ECO_LIBERTY) --change eco/rev3_spares.v --bindings eco/rev3_spares.tsv \
		--constant scan_en=0 --constant test_mode=0 --tcl $@ --report $(@D)/reports/spare_eco.rpt \
		> $(@D)/spare_eco_map.log 2>&1 || { tail -20 $(@D)/spare_eco_map.log; exit 1; }

$(R3)/spare_eco.stamp: $(R3)/spare_edits.tcl $(RB)/final.odb $(RB)/final.def FORCE
	$(call stage_stamp,hsr,flow/spare_eco.tcl flow/spare_eco_final.tcl flow/rcx_extract.tcl flow/scenes.tcl \
		flow/splice_def.py,$< $(RB)/final.odb $(RB)/final.def)
$(R3)/final.odb: $(R3)/spare_eco.stamp
	$(call layout_stage,spare_eco,spare_eco,hsr,ECO_START=$(RB))
	@$(PYTHON_EXE) flow/splice_def.py --start $(RB)/final.def --routes $(R3)/spare_eco_routes.def \
		--moves $(R3)/reports/spare_eco_moves.txt --output $(R3)/final.def
	$(call layout_stage,spare_eco_final,spare_eco_final,hsr)
$(R3)/final.def $(R3)/final.v $(R3)/final.spef: $(R3)/final.odb ;

.PHONY: eco-$(REV3)
eco-$(REV3): $(R3)/final.odb

# GDS and hand-off views of revision 3, as for the released top, under the
# top module's name in $(R3)/views
GDS_LEFS_$(REV3) = $(GDS_LEFS_hsr)
GDS_LAYOUTS_$(REV3) = $(GDS_LAYOUTS_hsr)
GDS_ALLOW_EMPTY_$(REV3) = $(GDS_ALLOW_EMPTY_hsr)
.PRECIOUS: $(R3)/hsr.lef $(R3)/hsr_%.lib $(R3)/hsr.%.sdc $(R3)/view_%.stamp $(R3)/final.gds

$(R3)/view_lef.stamp: $(R3)/final.odb FORCE
	$(call stage_stamp,hsr,flow/views.tcl,$<)
$(R3)/hsr.lef: $(R3)/view_lef.stamp
	$(call layout_stage,view_lef,views,hsr,VIEW=lef)

$(R3)/view_%.stamp: $(R3)/final.odb $(R3)/final.spef FORCE
	$(call stage_stamp,hsr,flow/views.tcl,$(R3)/final.odb $(R3)/final.spef \
		$(filter constraints/hsr.$*.sdc,$(wildcard constraints/*.sdc)))
$(R3)/hsr_%.lib: $(R3)/view_%.stamp
	$(call layout_stage,view_$*,views,hsr,VIEW=$*)
$(R3)/hsr.%.sdc: $(R3)/view_%.stamp
	$(call layout_stage,view_$*,views,hsr,VIEW=$*)

$(R3)/views/hsr.gds: $(R3)/final.gds
	$(link_view)
$(R3)/views/hsr.v: $(R3)/final.v
	$(link_view)
$(R3)/views/hsr_%.spef: $(R3)/final.spef
	$(link_view)
$(R3)/views/%: $(R3)/%
	$(link_view)

.PHONY: views-$(REV3) gds-$(REV3)
views-$(REV3): $(addprefix $(R3)/views/hsr,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),.$(mode).sdc)) ;
gds-$(REV3): $(R3)/final.gds ;

# Equivalence of the routed netlist with revision 3's RTL, the lane and the
# memories compared at their pins, scan held off. The proof reads a copy of
# the netlist in which the three spare flip-flops in use are named after the
# registers that they hold (flow/name_spare_registers.py): under their spare
# names it found no partner for them and gave no answer (runs/r24_rev3_eco.rst).
.PHONY: equivalence-$(REV3)
.PRECIOUS: $(R3)/equivalence.stamp
$(R3)/equivalence.stamp: $(R3)/final.v $(R3)/spare_edits.tcl FORCE
	$(call stamp,$(REV3_RTL) $(R3)/final.v $(R3)/spare_edits.tcl flow/name_spare_registers.py $(EQUIV_INPUTS),"$(EQUIV_VERSION)")
$(R3)/equivalence.pass: $(R3)/equivalence.stamp
	@rm -f $@
	@$(PYTHON_EXE) flow/name_spare_registers.py $(R3)/spare_edits.tcl $(R3)/final.v $(R3)/final_named.v
	@$(call synth_environment,$(REV3)) CLOCKS="clk aclk" $(EQUIV) $(R3)/final_named.v \
		> $(@D)/equivalence.log 2>&1 || { tail -20 $(@D)/equivalence.log; exit 1; }
	@tail -1 $(@D)/equivalence.log
	@touch $@
equivalence-$(REV3): $(R3)/equivalence.pass

# The project's own checks on revision 3
# As for the respin, on revision 3's database and netlist, with the lanes of
# release 1.0. The chains are the respin's, with the spare flip-flops that
# the change uses still in their places.
.PHONY: own-checks-$(REV3) scan-flush-$(REV3) reset-x-check-$(REV3) flat-timing-$(REV3) vt-mix-$(REV3) \
	leakage-$(REV3) physical-targets-$(REV3) cell-kinds-$(REV3)
DB_$(REV3) ?= $(R3)/final.odb
REV3_NETLIST = $(or $(wildcard $(BUILD)/signoff/$(REV3)/layout/final.v),$(R3)/final.v)

own-checks-$(REV3): equivalence-$(REV3) scan-flush-$(REV3) reset-x-check-$(REV3) flat-timing-$(REV3) \
	vt-mix-$(REV3) leakage-$(REV3) physical-targets-$(REV3) cell-kinds-$(REV3)

scan-flush-$(REV3):
	@SIM="$(SIM)" scripts/scan_flush.sh $(CHECKS_DIR)/scan_flush_$(REV3) \
		$(REV3_NETLIST) $(RB)/reports/scan_chains.rpt \
		$(SCAN_NETLIST_hsr_lane) $(BUILD)/hsr_lane/reports/scan_chains.rpt

# The patched RTL, then the routed netlist, with the lane as RTL
reset-x-check-$(REV3):
	@SIM="$(SIM)" scripts/reset_x.sh $(CHECKS_DIR)/reset_x_$(REV3)_rtl $(REV3_RTL)
	@SIM="$(SIM)" scripts/reset_x.sh $(CHECKS_DIR)/reset_x_$(REV3)_netlist $(R3)/final.v $(LANE_RTL)

flat-timing-$(REV3):
	@THREADS=$(THREADS) scripts/flat_timing.sh $(BUILD) $(CHECKS_DIR)/flat_timing_$(REV3) $(REV3)

vt-mix-$(REV3):
	@CHECK_LEVEL=hsr CHECK_DB=$(DB_$(REV3)) $(router_check) $(CHECKS_DIR)/vt_mix_$(REV3).log scripts/vt_mix.tcl

leakage-$(REV3):
	@CHECK_LEVEL=hsr CHECK_DB=$(DB_$(REV3)) CHECK_RECORD=$(CHECKS_DIR)/leakage_$(REV3).txt \
		$(router_check) $(CHECKS_DIR)/leakage_$(REV3).log scripts/leakage.tcl

physical-targets-$(REV3):
	@failed=0; \
	CHECK_LEVEL=hsr CHECK_DB=$(DB_$(REV3)) CHECK_PART=channels \
		$(router_check) $(CHECKS_DIR)/channels_$(REV3).log scripts/physical_targets.tcl || failed=1; \
	for corner in SS FF; do \
		CHECK_LEVEL=hsr_lane CHECK_DB=$(ROUTED_DB_hsr_lane) CHECK_PART=clocks CHECK_CORNER=$$corner \
			CHECK_WORK=$(CHECKS_DIR)/clocks_$(REV3) \
			$(router_check) $(CHECKS_DIR)/clocks_$(REV3)_lane_$$corner.log scripts/physical_targets.tcl || failed=1; \
		CHECK_LEVEL=hsr CHECK_DB=$(DB_$(REV3)) CHECK_PART=clocks CHECK_CORNER=$$corner \
			CHECK_WORK=$(CHECKS_DIR)/clocks_$(REV3) \
			$(router_check) $(CHECKS_DIR)/clocks_$(REV3)_$$corner.log scripts/physical_targets.tcl || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "physical targets of revision 3 PASS"; else echo "physical targets of revision 3 FAIL"; exit 1; fi

# Cells by kind, the spare cells in use apart: the change's 42 gates and 3
# flip-flops (reports/spare_eco.rpt), of the 286 spare cells
REV3_SPARES_USED ?= 45
cell-kinds-$(REV3):
	@CHECK_LEVEL=hsr CHECK_DB=$(DB_$(REV3)) CHECK_MAX_HOLD=$(RESPIN_MAX_HOLD_CELLS) CHECK_SPARES=$(RESPIN_SPARE_CELLS) \
		CHECK_SPARES_USED=$(REV3_SPARES_USED) \
		$(router_check) $(CHECKS_DIR)/cell_kinds_$(REV3).log scripts/cell_kinds.tcl

# Picture of the top with the spare cells in use and the unused groups
# marked, other cells left out
doc/images/hsr_rev3_spares.png: $(R3)/final.def $(R3)/reports/spare_eco.rpt scripts/picture.tcl scripts/mark_spares.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 PICTURE_LEFS="$(PICTURE_LEFS_hsr)" \
		PICTURE_HIGHLIGHT="spare_*" PICTURE_AREA="$(RESPIN_PICTURE_AREA)" \
		openroad -no_init -no_splash -exit scripts/picture.tcl > $(R3)/picture.log 2>&1
	$(PYTHON_EXE) scripts/mark_spares.py $@ $(RB)/reports/spares.rpt $(R3)/reports/spare_eco.rpt "$(RESPIN_PICTURE_AREA)"
pictures: doc/images/hsr_rev3_spares.png

# Timing arcs that the change moved
# Revision 3's models are written from the parasitics of OpenROAD's extractor
# and release 1.2's from the router's. Release 1.2's final layout is
# extracted as revision 3's was and its SS and FF models are written again
# under $(BUILD)/hsr_respin_rcx, so that the reports tell the arcs that the
# extraction moved (arcs_extraction_*) from those that the change moved
# (arcs_change_*), each read at 20 ps of transition and 10 fF of load
# (scripts/lib_arc_diff.py; doc/integration.rst, Revision 3).
R12X := $(BUILD)/hsr_respin_rcx
ARC_CORNERS := ss ff
.PHONY: arcs-$(REV3)
.PRECIOUS: $(R12X)/final.spef $(R12X)/hsr_%.lib

$(R12X)/final.spef: $(BUILD)/hsr_respin/final.odb $(BUILD)/hsr_respin/final.def flow/rcx_release.tcl flow/rcx_extract.tcl
	@mkdir -p $(@D)/logs
	@ln -sfn ../hsr_respin/final.odb $(@D)/final.odb
	@ln -sfn ../hsr_respin/final.def $(@D)/final.def
	$(call layout_stage,rcx,rcx_release,hsr)
$(R12X)/hsr_%.lib: $(R12X)/final.spef flow/views.tcl
	$(call layout_stage,view_$*,views,hsr,VIEW=$*)

$(R3)/reports/arcs_extraction_%.txt: $(BUILD)/hsr_respin/views/hsr_%.lib $(R12X)/hsr_%.lib scripts/lib_arc_diff.py
	@mkdir -p $(@D)
	python3 scripts/lib_arc_diff.py $(word 1,$^) $(word 2,$^) 0.5 > $@.new && mv $@.new $@
$(R3)/reports/arcs_change_%.txt: $(R12X)/hsr_%.lib $(R3)/views/hsr_%.lib scripts/lib_arc_diff.py
	@mkdir -p $(@D)
	python3 scripts/lib_arc_diff.py $(word 1,$^) $(word 2,$^) 0.5 > $@.new && mv $@.new $@

# The longest aclk register paths of both layouts at SS, with the same extraction
$(R12X)/aclk_paths.txt: $(R12X)/final.spef flow/register_paths.tcl
	$(call layout_stage,aclk_paths,register_paths,hsr,PATHS_CLOCK=aclk PATHS_REPORT=$@)
$(R3)/aclk_paths.txt: $(R3)/final.spef flow/register_paths.tcl
	$(call layout_stage,aclk_paths,register_paths,hsr,PATHS_CLOCK=aclk PATHS_REPORT=$@)

arcs-$(REV3): $(foreach corner,$(ARC_CORNERS),$(R3)/reports/arcs_extraction_$(corner).txt $(R3)/reports/arcs_change_$(corner).txt)
arcs-$(REV3): $(R12X)/aclk_paths.txt $(R3)/aclk_paths.txt
	@for file in $(filter %.txt,$^); do echo "$$file: $$(head -1 $$file)"; sed -n 2,4p $$file; done
