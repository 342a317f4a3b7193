# Revision 3 of the top: its sources, bench runs and synthesis
# Revision 3's sources are a copy of revision 2's patched RTL and bench under
# $(BUILD)/eco/hsr_rev3 with the rev3 patches of this folder applied. Its
# layout is in flow/respin.mk.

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
# The released top's script and settings on the patched RTL
TOP_$(REV3) := hsr
RTL_$(REV3) := $(REV3_RTL)
SDC_$(REV3) := $(SDC_hsr)
BLACKBOXES_$(REV3) := $(BLACKBOXES_hsr)
RESETS_$(REV3) := $(RESETS_hsr)
$(R3)/synth.stamp: $(REV3_SOURCE)/applied

.PHONY: synth-$(REV3)
synth-$(REV3): $(R3)/synth.v ;
