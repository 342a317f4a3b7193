# Virden-HSR: synthesis, layout, tests and sign-off of both levels

include tools/tools.mk

BUILD ?= build
LEVELS := hsr_lane hsr
RTL := $(sort $(wildcard rtl/*.sv))
# The lane is synthesized from its own files, so a change at the top leaves
# its layout standing.
RTL_hsr_lane := $(filter rtl/hsr_lane%,$(RTL)) rtl/hsr_clock_gate.sv
RTL_hsr := $(RTL)
export FLOW_HOME

# LIST_DEPTH empty keeps the RTL's default. A trial gives both it and a
# scratch folder, for example:
#   make synth-hsr_lane LIST_DEPTH=12 BUILD=build/trials/depth12
LIST_DEPTH ?=

# Sign-off's own thread count; the layout's, which fixes its results, is
# THREADS.
SIGNOFF_THREADS ?= $(THREADS)

.DELETE_ON_ERROR:
.PHONY: all synth cells equivalence equivalence-placed early test signoff layout clean FORCE
.PHONY: ci ci-bench ci-flow ci-equivalence ci-early pictures
FORCE:

all: synth

# Stamps
# A stamp lists the SHA-256 of a step's input files, then the words of its
# settings and tool versions. It is rewritten only when that list changes, so
# a step that depends on its stamp is redone when the content of its inputs
# changes, whatever their dates. A stamp made by a pattern rule must be listed
# under .PRECIOUS, or make removes it as an intermediate file.
# Usage in a recipe: $(call stamp,FILES,WORDS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
# The top is synthesized with the lane as a black box, since the lane is a
# hardened partition whose views come from its own layout.
SDC_hsr_lane := constraints/hsr_lane.func.sdc constraints/ocv.sdc
SDC_hsr := constraints/hsr.func.sdc constraints/ocv.sdc constraints/hsr.memories.sdc
BLACKBOXES_hsr := hsr_lane
RESETS_hsr_lane := rst_n
RESETS_hsr := rst_n aresetn

synth_environment = DESIGN=$(or $(TOP_$(1)),$(1)) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_$(1))" SDC=constraints/$(or $(TOP_$(1)),$(1)).func.sdc \
	BLACKBOXES="$(BLACKBOXES_$(1))" RESETS="$(RESETS_$(1))" LIST_DEPTH="$(LIST_DEPTH)" \
	STAGES_DIR=$(BUILD)/$(1)/synth_stages

.PRECIOUS: $(BUILD)/%/synth.stamp $(BUILD)/%/synth.v
$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$(RTL_$*) $(SDC_$*) /opt/signoff/sdc.tcl tools/synth.tcl,"$(SYNTH_VERSION)" LIST_DEPTH=$(LIST_DEPTH) RESETS="$(RESETS_$*)" BLACKBOXES="$(BLACKBOXES_$*)")

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis of $* in $(@D)"
	@$(call synth_environment,$*) $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_cells.txt

synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v ;

cells: synth
	@for level in $(LEVELS); do cat $(BUILD)/$$level/synth_cells.txt; echo; done

# Equivalence with the RTL
# The lane is proved, as synthesized and as stitched after placement. The
# top's own logic is small and holds the lane as a black box.
.PRECIOUS: $(BUILD)/%/equivalence.stamp $(BUILD)/%/equivalence-placed.stamp
$(BUILD)/%/equivalence.stamp: $(BUILD)/%/synth.v FORCE
	$(call stamp,$(RTL_$*) $< $(EQUIV_INPUTS),"$(EQUIV_VERSION)" LIST_DEPTH=$(LIST_DEPTH))

$(BUILD)/%/equivalence-placed.stamp: $(BUILD)/%/5_scan_stitch.v FORCE
	$(call stamp,$(RTL_$*) $< $(EQUIV_INPUTS),"$(EQUIV_VERSION)" LIST_DEPTH=$(LIST_DEPTH))

$(BUILD)/%/equivalence.pass: $(BUILD)/%/equivalence.stamp
	@rm -f $@
	@$(call synth_environment,$*) $(EQUIV) $(BUILD)/$*/synth.v > $(@D)/equivalence.log 2>&1 || { tail -20 $(@D)/equivalence.log; exit 1; }
	@tail -1 $(@D)/equivalence.log
	@touch $@

$(BUILD)/%/equivalence-placed.pass: $(BUILD)/%/equivalence-placed.stamp
	@rm -f $@
	@$(call synth_environment,$*) $(EQUIV) $(BUILD)/$*/5_scan_stitch.v > $(@D)/equivalence-placed.log 2>&1 || { tail -20 $(@D)/equivalence-placed.log; exit 1; }
	@tail -1 $(@D)/equivalence-placed.log
	@touch $@

equivalence: $(BUILD)/hsr_lane/equivalence.pass
equivalence-placed: $(BUILD)/hsr_lane/equivalence-placed.pass

# Early sign-off of each level's synthesized netlist
early: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml -j $(THREADS) --early $< --out $(BUILD)/$*/early

# Testbench runs, all of them in the simulator
# tests/tests.mk lists its run targets in TESTS.
-include tests/tests.mk

# Tile rate of the lane alone, one run a row shape, each at 128 cycles a tile
# or less: four rows of 13 to 16 spans, and the slowest shape of 56 to 64
# spans found in run r27
LANE_RATE_SHAPES := 16:16:16:16 15:15:15:15 14:14:14:14 13:13:13:13 4:28:16:16
LANE_RATE_FILES := $(filter rtl/hsr_lane%,$(RTL)) rtl/hsr_clock_gate.sv $(KIT_SEQUENTIAL_MODEL) tb/hsr_lane_rate_tb.sv
.PHONY: test-lane-rate
$(BUILD)/tests/lane_rate_files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_RATE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

test-lane-rate: $(BUILD)/tests/lane_rate_files.f
	@failed=0; \
	for shape in $(LANE_RATE_SHAPES); do \
		set -- $$(echo $$shape | tr : ' '); \
		log=$(BUILD)/tests/lane_rate_$$1_$$2_$$3_$$4.log; \
		$(call SIM_RUN,$<,hsr_lane_rate_tb) +row0=$$1 +row1=$$2 +row2=$$3 +row3=$$4 > $$log 2>&1; \
		status=$$?; \
		grep -h '^FIGURE' $$log; \
		if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then echo "FAIL lane rate $$shape"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS lane rate"; else exit 1; fi
TESTS += test-lane-rate

# The lane rate bench on every shape of 56 to 64 spans in four rows whose row
# lengths come from LANE_RATE_LENGTHS and fit a half's 16 blocks, slowest
# last (outside CI; about 5,500 runs)
LANE_RATE_LENGTHS := 0 1 3 4 8 13 14 16 17 20 26 27 28 32 40 52 53 64
.PHONY: lane-rate-sweep
lane-rate-sweep: $(BUILD)/tests/lane_rate_files.f
	@python3 -c 'import itertools, sys; lengths = [int(v) for v in sys.argv[1:]]; \
		[print(*rows) for rows in itertools.product(lengths, repeat=4) \
		if sum(rows) >= 56 and sum((r + 3) // 4 for r in rows) <= 16]' $(LANE_RATE_LENGTHS) \
		| xargs -P $(THREADS) -L 1 sh -c '$(call SIM_RUN,$<,hsr_lane_rate_tb) +row0=$$0 +row1=$$1 +row2=$$2 +row3=$$3 \
		| grep "^FIGURE"' | sort -k7 -n > $(BUILD)/tests/lane_rate_sweep.txt
	@wc -l < $(BUILD)/tests/lane_rate_sweep.txt
	@tail -3 $(BUILD)/tests/lane_rate_sweep.txt

ifeq ($(strip $(TESTS)),)
test:
	@echo "no bench runs: tests/tests.mk is missing or lists none in TESTS" >&2; exit 1
else
test: $(TESTS)
endif

# Layout stages
-include flow/stages.mk

# The project's own checks: scan flush, reset, flat timing, Vt mix,
# leakage and physical targets
include scripts/checks.mk

# Revisions 2 and 3 of the top: their sources and bench runs, and revision
# 3's synthesis
include eco/eco.mk
include eco/rev3.mk

# Layout of revision 3, its views and checks
include flow/respin.mk

# Continuous integration
# The lock, design, bench, mutants and coverage checks of both levels
# (coverage since RTL freeze), the lane through
# placement and scan stitching with its floorplan check and both proofs, and
# the early sign-off on the lane's placed design and the top's netlist.

CI_CHECKS ?= lock,design,bench,mutants,coverage

ci-bench: eco-source rev3-source
	signoff run signoff/hsr_lane.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/ci/bench_hsr_lane
	signoff run signoff/hsr.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/ci/bench_hsr
	signoff run signoff/$(REV3).toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/ci/bench_$(REV3)

ci-flow: place-hsr_lane floorplan-check-hsr_lane

ci-equivalence: equivalence equivalence-placed

ci-early: $(BUILD)/hsr_lane/5_scan_stitch.def $(BUILD)/hsr/synth.v $(BUILD)/hsr_rev3/synth.v
	signoff run signoff/hsr_lane.toml -j $(THREADS) --early $(BUILD)/hsr_lane/5_scan_stitch.def --out $(BUILD)/ci/early_hsr_lane
	signoff run signoff/hsr.toml -j $(THREADS) --early $(BUILD)/hsr/synth.v --out $(BUILD)/ci/early_hsr
	signoff run signoff/$(REV3).toml -j $(THREADS) --early $(BUILD)/$(REV3)/synth.v --out $(BUILD)/ci/early_$(REV3)

ci: ci-bench ci-flow ci-equivalence ci-early

# Full sign-off
# The lane is built through leakage recovery to its hand-off views, since its
# recovered views feed the top's layout, and then revision 3 of the top, whose
# floorplan takes its pins from revision 1's placed top. The lane is judged
# before the top, whose check of levels reads the lane's run. Each run records
# its figures in runs/signoff.csv. The project's own checks run after them,
# whatever their verdicts, and any failure fails the target.
signoff: views-hsr_lane views-$(REV3)
	@status=0; \
	signoff run signoff/hsr_lane.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/hsr_lane || status=1; \
	signoff run signoff/$(REV3).toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$(REV3) || status=1; \
	$(MAKE) --no-print-directory own-checks-hsr_lane || status=1; \
	$(MAKE) --no-print-directory own-checks-$(REV3) || status=1; \
	exit $$status

# Layout of both levels to their hand-off views
layout: views

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# Layout pictures for the README, drawn from each level's final DEF
PICTURE_LEFS_hsr_lane :=
PICTURE_LEFS_hsr := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(BUILD)/hsr_lane/hsr_lane.lef
PICTURE_WIDTH_hsr_lane := 300
PICTURE_WIDTH_hsr := 600

# The top's picture is revision 3's layout.
PICTURE_LEFS_$(REV3) = $(PICTURE_LEFS_hsr)
PICTURE_WIDTH_$(REV3) := $(PICTURE_WIDTH_hsr)
pictures: doc/images/hsr_rev3.png doc/images/hsr_lane.png
doc/images/%.png: $(BUILD)/%/final.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$*) \
		PICTURE_LEFS="$(PICTURE_LEFS_$*)" openroad -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/$*/picture.log 2>&1
