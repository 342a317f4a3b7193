# Revision 2 of the top: its sources and bench runs
# The RTL and bench of revision 1 stay as they are. Revision 2's sources are a
# copy of rtl/ and tb/ under $(BUILD)/eco with the patches of this folder
# applied, and revision 3's sources are a copy of them (eco/rev3.mk).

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
