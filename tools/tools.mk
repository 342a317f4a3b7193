# The project's four tools and how make calls them

THREADS ?= 4

# Synthesis: gatesyn runs the project's script, which takes its settings from
# the environment (see tools/README.rst).
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)

# Place and route: laypnr takes OpenROAD's Tcl. A stage runs as
# $(ROUTER) -exit SCRIPT.
ROUTER = laypnr -no_init -no_splash -threads $(THREADS)
# Steps that use laypnr's own commands, sourced by name from the layout
# scripts (flow/common.tcl, stage_hook)
ROUTER_HOOKS = tools/hooks
ROUTER_VERSION = $(shell laypnr --version)

# Simulation: poppy compiles and runs at once and exits 1 on $$error or a
# failed assertion. Benches add -f LIST, --top and +plusargs.
SIM = poppy sim --threads $(THREADS)
SIM_VERSION = $(shell poppy --version)

# A bench run: $(call SIM_RUN,FILE_LIST,TOP) followed by plusargs. The kit's
# cell models carry specify blocks that a zero-delay bench does not want.
SIM_RUN = $(SIM) -nospecify -f $(1) --top $(2)

# Equivalence: eqcheck, through the project's script, which builds the
# reference and the job from tools/eqcheck/job.yaml.in.
EQUIV = tclsh tools/eqcheck/prove.tcl
EQUIV_INPUTS = tools/eqcheck/prove.tcl tools/eqcheck/job.yaml.in
EQUIV_VERSION = $(shell eqcheck --version)
