# Tool commands

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION = $(SYNTH_TOOL) --version

# Place and route, one stage per process
# The hook names the router's end-of-run checks for the stage, then sources the stage script.
ROUTER_TOOL := laypnr
ROUTER_HOOK := tools/router_stage.tcl
# In strict mode the router stops at anything that it drops or guesses, such as a constraint that matches
# nothing. Three messages may pass: STA-1140, since the SRAMs have one Liberty view that every corner
# reads again; STA-1122, since the kit's fast RVT XOR2 and XNOR2 cells lack an arc of their slow twins; and
# STA-1556, since the end-of-run checks time the first corner of a session that loads two.
ROUTER_STRICT ?= 0
ROUTER_ALLOW ?= STA-1140,STA-1122,STA-1556
router_strict_options = $(if $(filter 1,$(ROUTER_STRICT)),--no-guess $(if $(ROUTER_ALLOW),--allow $(ROUTER_ALLOW)))
router_run = $(ROUTER_TOOL) -exit -no_splash -threads $(THREADS) --run-record $(1) $(router_strict_options) $(2)

# Check scripts judge a stage by their own items, so they run without the strict mode
router_check_run = $(ROUTER_TOOL) -exit -no_splash -threads $(THREADS) --run-record $(1) $(2)
ROUTER_VERSION = $(ROUTER_TOOL) --version

# Equivalence
EQUIV_RUN = bash tools/equiv.sh
EQUIV_VERSION = eqcheck --version

# Simulation
SIMULATOR_VERSION = poppy --version

# Versions of the four tools
TOOL_VERSIONS = $(SYNTH_VERSION); $(ROUTER_VERSION); $(EQUIV_VERSION); $(SIMULATOR_VERSION)

# Simulation
SIMULATOR_RUN = bash tools/simulate.sh
