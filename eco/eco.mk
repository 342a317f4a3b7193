# Revision 2 of the top (release 1.1), an ECO on the released top
# The RTL and bench of revision 1 stay as they are. Revision 2's sources are a
# copy of rtl/ and tb/ under $(BUILD)/eco with the patches of this folder
# applied, and its layout starts from the released top's final database.

ECO := hsr_rev2
ECO_SOURCE := $(BUILD)/eco/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/rev2_*.patch))
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_TB := $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard tb/*.sv)))

.PHONY: eco-source
.PRECIOUS: $(ECO_SOURCE)/source.stamp $(ECO_SOURCE)/applied

# Patched copy
# Redone when a patch or a file of rtl/ or tb/ changes in content. A patch
# that does not apply cleanly fails the step.
$(ECO_SOURCE)/source.stamp: FORCE
	$(call stamp,$(RTL) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES),)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/source.stamp
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $@
	@mkdir -p $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	@cp $(RTL) $(ECO_SOURCE)/rtl/
	@cp tb/*.sv $(ECO_SOURCE)/tb/
	@for file in $(ECO_PATCHES); do \
		patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SOURCE) < $$file \
			|| { echo "$$file does not apply" >&2; exit 1; }; \
	done
	@echo "revision 2 sources in $(ECO_SOURCE) ($(notdir $(ECO_PATCHES)))"
	@touch $@

$(ECO_RTL) $(ECO_TB): $(ECO_SOURCE)/applied ;

eco-source: $(ECO_SOURCE)/applied

# Bench runs of revision 2
# The same runs as revision 1's, and those that the bench patch adds, on the
# patched RTL and bench.
ECO_BENCH_RUNS := $(BENCH_RUNS) lane_overflow:12
ECO_BENCH_FILES := $(ECO_RTL) sim/fakeregfile_128x64.v sim/fakeram7_64x256.v $(KIT_SEQUENTIAL_MODEL) \
	$(ECO_SOURCE)/tb/hsr_model.sv $(ECO_SOURCE)/tb/hsr_tb.sv
ECO_TESTS := $(foreach run,$(ECO_BENCH_RUNS),test-rev2-$(firstword $(subst :, ,$(run))))
.PHONY: $(ECO_TESTS) test-rev2

$(BUILD)/tests/rev2_files.f: $(ECO_SOURCE)/applied FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TESTS): test-rev2-%: $(BUILD)/tests/rev2_files.f
	@seed=$(lastword $(subst :, ,$(filter $*:%,$(ECO_BENCH_RUNS)))); \
	log=$(BUILD)/tests/rev2_$*.log; \
	$(call SIM_RUN,$<,hsr_tb) +test=$* +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	last=$$(tail -1 $$log); \
	grep -h '^FIGURE' $$log || true; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS rev2 $*"; \
	else echo "FAIL rev2 $* (exit $$status): $$last"; grep -m5 -E 'ERROR|Error|error' $$log; exit 1; fi

test-rev2: $(ECO_TESTS)
test: $(ECO_TESTS)

# Synthesis of revision 2
# The same script and settings as the released top, on the patched RTL. The
# netlist gives the ECO its new logic and is the reference of its proofs.
TOP_hsr_rev2 := hsr
RTL_hsr_rev2 := $(ECO_RTL)
SDC_hsr_rev2 := $(SDC_hsr)
BLACKBOXES_hsr_rev2 := $(BLACKBOXES_hsr)
RESETS_hsr_rev2 := $(RESETS_hsr)
$(BUILD)/$(ECO)/synth.stamp: $(ECO_SOURCE)/applied

.PHONY: synth-$(ECO)
synth-$(ECO): $(BUILD)/$(ECO)/synth.v ;

# The ECO
# eco_cones.py compares the released top's netlist with revision 2's
# synthesis, and the ECO stage builds the difference into a copy of the
# released database, which it routes and finishes.
ECO_START := $(BUILD)/hsr
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT,$(firstword $(sort \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))))) \
	$(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	$(BUILD)/hsr_lane/hsr_lane_ss.lib

.PRECIOUS: $(BUILD)/$(ECO)/eco_changes.stamp $(BUILD)/$(ECO)/eco_changes.tcl $(BUILD)/$(ECO)/eco.stamp \
	$(BUILD)/$(ECO)/final.odb $(BUILD)/$(ECO)/final.def $(BUILD)/$(ECO)/final.v $(BUILD)/$(ECO)/final.spef

$(BUILD)/$(ECO)/eco_changes.stamp: $(BUILD)/$(ECO)/synth.v $(ECO_START)/final.v $(BUILD)/hsr_lane/hsr_lane_ss.lib FORCE
	$(call stamp,$(BUILD)/$(ECO)/synth.v $(ECO_START)/final.v flow/eco_cones.py $(ECO_LIBERTY),)
$(BUILD)/$(ECO)/eco_changes.tcl: $(BUILD)/$(ECO)/eco_changes.stamp
	@mkdir -p $(@D)/reports
	@$(PYTHON_EXE) flow/eco_cones.py --database $(ECO_START)/final.v --new $(BUILD)/$(ECO)/synth.v \
		--liberty $(ECO_LIBERTY) --constant scan_en=0 --constant test_mode=0 --ignore-port 'scan_out*' \
		--tcl $@ --report $(@D)/reports/eco_cones.rpt

$(BUILD)/$(ECO)/eco.stamp: $(BUILD)/$(ECO)/eco_changes.tcl $(ECO_START)/final.odb FORCE
	$(call stage_stamp,hsr,flow/functional_eco.tcl,$< $(ECO_START)/final.odb $(ECO_START)/reports/scan_chains.rpt)
$(BUILD)/$(ECO)/final.odb: $(BUILD)/$(ECO)/eco.stamp
	$(call layout_stage,eco,functional_eco,hsr,ECO_START=$(ECO_START))
$(BUILD)/$(ECO)/final.def $(BUILD)/$(ECO)/final.v $(BUILD)/$(ECO)/final.spef: $(BUILD)/$(ECO)/final.odb ;

.PHONY: eco-$(ECO)
eco-$(ECO): $(BUILD)/$(ECO)/final.odb

# The project's own checks on revision 2
# As for the released top (scripts/checks.mk), on the ECO's database and
# netlist, with the lanes of release 1.0.
.PHONY: own-checks-$(ECO) scan-flush-$(ECO) reset-x-check-$(ECO) flat-timing-$(ECO) vt-mix-$(ECO) \
	leakage-$(ECO) physical-targets-$(ECO)
DB_$(ECO) ?= $(BUILD)/$(ECO)/final.odb
ECO_NETLIST = $(or $(wildcard $(BUILD)/signoff/$(ECO)/layout/final.v),$(BUILD)/$(ECO)/final.v)

own-checks-$(ECO): equivalence-$(ECO) scan-flush-$(ECO) reset-x-check-$(ECO) flat-timing-$(ECO) vt-mix-$(ECO) \
	leakage-$(ECO) physical-targets-$(ECO)

scan-flush-$(ECO):
	@SIM="$(SIM)" scripts/scan_flush.sh $(CHECKS_DIR)/scan_flush_$(ECO) \
		$(ECO_NETLIST) $(BUILD)/$(ECO)/reports/scan_chains.rpt \
		$(SCAN_NETLIST_hsr_lane) $(BUILD)/hsr_lane/reports/scan_chains.rpt

# The patched RTL, then the ECO's routed netlist, with the lane as RTL
reset-x-check-$(ECO):
	@SIM="$(SIM)" scripts/reset_x.sh $(CHECKS_DIR)/reset_x_$(ECO)_rtl $(ECO_RTL)
	@SIM="$(SIM)" scripts/reset_x.sh $(CHECKS_DIR)/reset_x_$(ECO)_netlist $(BUILD)/$(ECO)/final.v $(LANE_RTL)

flat-timing-$(ECO):
	@THREADS=$(THREADS) scripts/flat_timing.sh $(BUILD) $(CHECKS_DIR)/flat_timing_$(ECO) $(ECO)

vt-mix-$(ECO):
	@CHECK_LEVEL=hsr CHECK_DB=$(DB_$(ECO)) $(router_check) $(CHECKS_DIR)/vt_mix_$(ECO).log scripts/vt_mix.tcl

leakage-$(ECO):
	@CHECK_LEVEL=hsr CHECK_DB=$(DB_$(ECO)) CHECK_RECORD=$(CHECKS_DIR)/leakage_$(ECO).txt \
		$(router_check) $(CHECKS_DIR)/leakage_$(ECO).log scripts/leakage.tcl

# Channels and the clock trees at SS and FF, the lane's tree measured again
# into a folder of this revision's own
physical-targets-$(ECO):
	@failed=0; \
	CHECK_LEVEL=hsr CHECK_DB=$(DB_$(ECO)) CHECK_PART=channels \
		$(router_check) $(CHECKS_DIR)/channels_$(ECO).log scripts/physical_targets.tcl || failed=1; \
	for corner in SS FF; do \
		CHECK_LEVEL=hsr_lane CHECK_DB=$(ROUTED_DB_hsr_lane) CHECK_PART=clocks CHECK_CORNER=$$corner \
			CHECK_WORK=$(CHECKS_DIR)/clocks_$(ECO) \
			$(router_check) $(CHECKS_DIR)/clocks_$(ECO)_lane_$$corner.log scripts/physical_targets.tcl || failed=1; \
		CHECK_LEVEL=hsr CHECK_DB=$(DB_$(ECO)) CHECK_PART=clocks CHECK_CORNER=$$corner \
			CHECK_WORK=$(CHECKS_DIR)/clocks_$(ECO) \
			$(router_check) $(CHECKS_DIR)/clocks_$(ECO)_$$corner.log scripts/physical_targets.tcl || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "physical targets of revision 2 PASS"; else echo "physical targets of revision 2 FAIL"; exit 1; fi

# GDS and hand-off views of revision 2
# As for the released top, under the top module's name in $(BUILD)/$(ECO)/views.
GDS_LEFS_$(ECO) = $(GDS_LEFS_hsr)
GDS_LAYOUTS_$(ECO) = $(GDS_LAYOUTS_hsr)
GDS_ALLOW_EMPTY_$(ECO) = $(GDS_ALLOW_EMPTY_hsr)
ECO_VIEWS = $(BUILD)/$(ECO)/views
.PRECIOUS: $(BUILD)/$(ECO)/hsr.lef $(BUILD)/$(ECO)/hsr_%.lib $(BUILD)/$(ECO)/hsr.%.sdc $(BUILD)/$(ECO)/view_%.stamp

$(BUILD)/$(ECO)/view_lef.stamp: $(BUILD)/$(ECO)/final.odb FORCE
	$(call stage_stamp,hsr,flow/views.tcl,$<)
$(BUILD)/$(ECO)/hsr.lef: $(BUILD)/$(ECO)/view_lef.stamp
	$(call layout_stage,view_lef,views,hsr,VIEW=lef)

$(BUILD)/$(ECO)/view_%.stamp: $(BUILD)/$(ECO)/final.odb $(BUILD)/$(ECO)/final.spef FORCE
	$(call stage_stamp,hsr,flow/views.tcl,$(BUILD)/$(ECO)/final.odb $(BUILD)/$(ECO)/final.spef \
		$(filter constraints/hsr.$*.sdc,$(wildcard constraints/*.sdc)))
$(BUILD)/$(ECO)/hsr_%.lib: $(BUILD)/$(ECO)/view_%.stamp
	$(call layout_stage,view_$*,views,hsr,VIEW=$*)
$(BUILD)/$(ECO)/hsr.%.sdc: $(BUILD)/$(ECO)/view_%.stamp
	$(call layout_stage,view_$*,views,hsr,VIEW=$*)

$(ECO_VIEWS)/hsr.gds: $(BUILD)/$(ECO)/final.gds
	$(link_view)
$(ECO_VIEWS)/hsr.v: $(BUILD)/$(ECO)/final.v
	$(link_view)
$(ECO_VIEWS)/hsr_%.spef: $(BUILD)/$(ECO)/final.spef
	$(link_view)
$(ECO_VIEWS)/%: $(BUILD)/$(ECO)/%
	$(link_view)

.PHONY: views-$(ECO) gds-$(ECO)
views-$(ECO): $(addprefix $(ECO_VIEWS)/hsr,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),.$(mode).sdc)) ;
gds-$(ECO): $(BUILD)/$(ECO)/final.gds ;

# The [frozen] exceptions of revision 2's sign-off, from the ECO's record of
# the start cells that it removed. The output is committed.
.PHONY: frozen-except
frozen-except: $(BUILD)/$(ECO)/final.odb
	tclsh flow/frozen_except.tcl $(BUILD)/$(ECO)/reports/eco_changes.rpt signoff/$(ECO).frozen.toml

# Equivalence of the ECO's routed netlist with revision 2's RTL, the lane
# and the memories compared at their pins
.PHONY: equivalence-$(ECO)
.PRECIOUS: $(BUILD)/$(ECO)/equivalence.stamp
$(BUILD)/$(ECO)/equivalence.stamp: $(BUILD)/$(ECO)/final.v FORCE
	$(call stamp,$(ECO_RTL) $< $(EQUIV_INPUTS),"$(EQUIV_VERSION)")
$(BUILD)/$(ECO)/equivalence.pass: $(BUILD)/$(ECO)/equivalence.stamp
	@rm -f $@
	@$(call synth_environment,$(ECO)) CLOCKS="clk aclk" $(EQUIV) $(BUILD)/$(ECO)/final.v \
		> $(@D)/equivalence.log 2>&1 || { tail -20 $(@D)/equivalence.log; exit 1; }
	@tail -1 $(@D)/equivalence.log
	@touch $@
equivalence-$(ECO): $(BUILD)/$(ECO)/equivalence.pass

# Picture of the changed area, new cells highlighted
ECO_PICTURE_CELLS = eco_* u_status.lane_overflow* u_status.clear_lane_seen* u_config.clear_lane_overflow*
doc/images/hsr_rev2_eco.png: $(BUILD)/$(ECO)/final.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 PICTURE_LEFS="$(PICTURE_LEFS_hsr)" \
		PICTURE_HIGHLIGHT="$(ECO_PICTURE_CELLS)" PICTURE_MARGIN=5 \
		openroad -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/$(ECO)/picture.log 2>&1
pictures: doc/images/hsr_rev2_eco.png
