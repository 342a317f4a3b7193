# The project's own checks, beside sign-off
# Every target reads what the flow and sign-off left under $(BUILD) and
# rebuilds nothing, so a missing input fails the check instead of starting a
# layout run. Each prints a few lines and ends with PASS or FAIL.

CHECKS_DIR = $(BUILD)/checks
.PHONY: $(addprefix scan-flush-,$(LEVELS)) reset-x-check reset-x-check-rtl reset-x-check-netlist
.PHONY: flat-timing vt-mix leakage physical-targets own-checks cell-kinds
.PHONY: $(addprefix vt-mix-,$(LEVELS)) $(addprefix leakage-,$(LEVELS))

own-checks: $(addprefix scan-flush-,$(LEVELS)) reset-x-check flat-timing vt-mix leakage physical-targets

# Latest database of a level: final, else recovered, else the last numbered
# stage
latest_db = $(or $(wildcard $(BUILD)/$(1)/final.odb),$(wildcard $(BUILD)/$(1)/recover.odb),\
	$(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.odb))))
DB_hsr_lane ?= $(call latest_db,hsr_lane)
DB_hsr ?= $(call latest_db,hsr)

# Scan flush
# The final netlist once sign-off has written it, else the stitched one. The
# top runs with the lanes' netlist, so all 37 chains are flushed.
scan_netlist = $(or $(wildcard $(BUILD)/signoff/$(1)/layout/final.v),$(BUILD)/$(1)/5_scan_stitch.v)
SCAN_NETLIST_hsr_lane ?= $(call scan_netlist,hsr_lane)
SCAN_NETLIST_hsr ?= $(call scan_netlist,hsr)

scan-flush-hsr_lane:
	@SIM="$(SIM)" scripts/scan_flush.sh $(CHECKS_DIR)/scan_flush_hsr_lane \
		$(SCAN_NETLIST_hsr_lane) $(BUILD)/hsr_lane/reports/scan_chains.rpt

scan-flush-hsr:
	@SIM="$(SIM)" scripts/scan_flush.sh $(CHECKS_DIR)/scan_flush_hsr \
		$(SCAN_NETLIST_hsr) $(BUILD)/hsr/reports/scan_chains.rpt \
		$(SCAN_NETLIST_hsr_lane) $(BUILD)/hsr_lane/reports/scan_chains.rpt

# Reset from X
# The top's RTL, then its synthesized netlist with the lane as RTL
RESET_RTL ?= $(RTL)
RESET_NETLIST ?= $(BUILD)/hsr/synth.v
LANE_RTL = $(filter rtl/hsr_lane%.sv rtl/hsr_clock_gate.sv,$(RTL))

reset-x-check: reset-x-check-rtl reset-x-check-netlist

reset-x-check-rtl:
	@SIM="$(SIM)" scripts/reset_x.sh $(CHECKS_DIR)/reset_x_rtl $(RESET_RTL)

reset-x-check-netlist:
	@SIM="$(SIM)" scripts/reset_x.sh $(CHECKS_DIR)/reset_x_netlist $(RESET_NETLIST) $(LANE_RTL)

# Flat timing across the lanes
flat-timing:
	@THREADS=$(THREADS) scripts/flat_timing.sh $(BUILD) $(CHECKS_DIR)/flat_timing

# Vt mix and leakage, per level from one database each
# DB_hsr_lane and DB_hsr name another, such as the one before leakage
# recovery. Leakage figures are appended to $(CHECKS_DIR)/leakage_LEVEL.txt.
router_check = ROUTER="$(ROUTER)" scripts/router_check.sh

vt-mix: $(addprefix vt-mix-,$(LEVELS))
$(addprefix vt-mix-,$(LEVELS)): vt-mix-%:
	@CHECK_LEVEL=$* CHECK_DB=$(DB_$*) $(router_check) $(CHECKS_DIR)/vt_mix_$*.log scripts/vt_mix.tcl

leakage: $(addprefix leakage-,$(LEVELS))
$(addprefix leakage-,$(LEVELS)): leakage-%:
	@CHECK_LEVEL=$* CHECK_DB=$(DB_$*) CHECK_RECORD=$(CHECKS_DIR)/leakage_$*.txt \
		$(router_check) $(CHECKS_DIR)/leakage_$*.log scripts/leakage.tcl

# Both figures of each level before and after leakage recovery, from the
# database that enters the stage and the one that it writes
.PHONY: recovery-figures
recovery_databases = $(foreach level,$(LEVELS),$(level):$(ROUTED_$(level)) $(level):$(BUILD)/$(level)/recover.odb)

recovery-figures:
	@failed=0; \
	for pair in $(recovery_databases); do \
		level=$${pair%%:*}; \
		$(MAKE) --no-print-directory vt-mix-$$level leakage-$$level DB_$$level=$${pair#*:} || failed=1; \
	done; \
	exit $$failed

# Physical targets
# Lane utilization at floorplan, the top's channels, and the clock trees of
# each routed level at SS and FF. CLOCK_MAX_SKEW_PS and CLOCK_MAX_INSERTION_PS
# bound the trees where given, since the specification sets no figure.
ROUTED_DB_hsr_lane ?= $(or $(wildcard $(BUILD)/hsr_lane/final.odb),$(BUILD)/hsr_lane/8_route.odb)
ROUTED_DB_hsr ?= $(or $(wildcard $(BUILD)/hsr/final.odb),$(BUILD)/hsr/8_route.odb)
CLOCK_MAX_SKEW_PS ?=
CLOCK_MAX_INSERTION_PS ?=

physical-targets:
	@failed=0; \
	CHECK_LEVEL=hsr_lane CHECK_DB=$(BUILD)/hsr_lane/1_floorplan.odb CHECK_PART=utilization \
		$(router_check) $(CHECKS_DIR)/utilization_hsr_lane.log scripts/physical_targets.tcl || failed=1; \
	CHECK_LEVEL=hsr CHECK_DB=$(DB_hsr) CHECK_PART=channels \
		$(router_check) $(CHECKS_DIR)/channels_hsr.log scripts/physical_targets.tcl || failed=1; \
	for corner in SS FF; do \
		CHECK_LEVEL=hsr_lane CHECK_DB=$(ROUTED_DB_hsr_lane) CHECK_PART=clocks CHECK_CORNER=$$corner \
			CHECK_WORK=$(CHECKS_DIR)/clocks CHECK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) CHECK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) \
			$(router_check) $(CHECKS_DIR)/clocks_hsr_lane_$$corner.log scripts/physical_targets.tcl || failed=1; \
		CHECK_LEVEL=hsr CHECK_DB=$(ROUTED_DB_hsr) CHECK_PART=clocks CHECK_CORNER=$$corner \
			CHECK_WORK=$(CHECKS_DIR)/clocks CHECK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) CHECK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) \
			$(router_check) $(CHECKS_DIR)/clocks_hsr_$$corner.log scripts/physical_targets.tcl || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "physical targets PASS"; else echo "physical targets FAIL"; exit 1; fi

# The lane's own checks, as make signoff runs them beside revision 3's: scan
# flush, Vt mix and leakage before and after recovery, utilization at
# floorplan, the clock tree at SS and FF, and both proofs
.PHONY: own-checks-hsr_lane recovery-figures-hsr_lane physical-targets-hsr_lane
own-checks-hsr_lane: scan-flush-hsr_lane vt-mix-hsr_lane leakage-hsr_lane recovery-figures-hsr_lane \
	physical-targets-hsr_lane equivalence equivalence-placed

recovery-figures-hsr_lane:
	@failed=0; \
	for db in $(ROUTED_hsr_lane) $(BUILD)/hsr_lane/recover.odb; do \
		$(MAKE) --no-print-directory vt-mix-hsr_lane leakage-hsr_lane DB_hsr_lane=$$db || failed=1; \
	done; \
	exit $$failed

physical-targets-hsr_lane:
	@failed=0; \
	CHECK_LEVEL=hsr_lane CHECK_DB=$(BUILD)/hsr_lane/1_floorplan.odb CHECK_PART=utilization \
		$(router_check) $(CHECKS_DIR)/utilization_hsr_lane.log scripts/physical_targets.tcl || failed=1; \
	for corner in SS FF; do \
		CHECK_LEVEL=hsr_lane CHECK_DB=$(ROUTED_DB_hsr_lane) CHECK_PART=clocks CHECK_CORNER=$$corner \
			CHECK_WORK=$(CHECKS_DIR)/clocks CHECK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) CHECK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) \
			$(router_check) $(CHECKS_DIR)/clocks_hsr_lane_$$corner.log scripts/physical_targets.tcl || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "physical targets of the lane PASS"; else echo "physical targets of the lane FAIL"; exit 1; fi

# Cells by the step that added them, a report for the run records
cell-kinds:
	@$(foreach level,$(LEVELS),CHECK_LEVEL=$(level) CHECK_DB=$(DB_$(level)) \
		$(router_check) $(CHECKS_DIR)/cell_kinds_$(level).log scripts/cell_kinds.tcl && ) true
