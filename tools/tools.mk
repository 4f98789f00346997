# Tool commands

THREADS ?= 8

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# Synthesis
# The cell library goes first, because the first library sets the time unit.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_CLOCK_GATE = sg13g2_slgcp_1
SYNTH_ENV = SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
  SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_TECH_LEF=$(TECH_LEF) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR)
SYNTH_RUN = $(SYNTH_ENV) $(SYNTH_EXE) tools/synth.tcl

# Reference for the equivalence check, without the scan outputs
EQUIV_REF_RUN = $(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBERTY)) \
  --remove-port scan_out --threads $(THREADS)

# Equivalence check, run in the job's own folder
EQUIV_TEMPLATE = tools/eqcheck.yaml
EQUIV_RUN = $(EQUIV_EXE) --config job.yaml

# Layout
# The ORFS make flow runs on the layout tool through OPENROAD_EXE. Only the
# same tool reads its databases, so other tools get DEF.
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS)

# Clock tree
# The tree builder spends skew on setup unless a bound is given. 0.4 ns
# leaves room in the 0.6 ns limit for routing and the SRAM clock pins.
CTS_TOOL_ARGS = -max_skew 0.4

# Routing
# The layout tool holds single nets to a layer range by a command of its own.
ROUTE_TOOL_VARS = TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl

# Simulation
# The kit's cell models run without their timing, and the SRAM models need
# FUNCTIONAL and a timescale, which they do not set. $(call SIM_RUN,TOP) is
# followed by an argument file of sources and plusargs.
SIM_THREADS ?= 4
SIM_RUN = $(SIM_EXE) sim -nospecify --timescale 1ns/10ps -DFUNCTIONAL --threads $(SIM_THREADS) --top $(1) -f
