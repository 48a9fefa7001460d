# ===========================================================================
# tools.mk : commands and options of the team's tools
# ===========================================================================

SYNTH_THREADS  ?= 4
ROUTER_THREADS ?= 8
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1800

# ---------------------------------------------------------------------------
# Synthesis: gatesyn
# ---------------------------------------------------------------------------
SYNTH_VERSION = gatesyn --version
SYNTH_RUN     = gatesyn tools/synth.tcl

# ---------------------------------------------------------------------------
# Layout: laypnr, which takes OpenROAD's commands
# ---------------------------------------------------------------------------
ROUTER_VERSION = laypnr -version
ROUTER_HOOKS   = tools/router_hooks.tcl
ROUTER_RUN     = ROUTER_HOOKS=$(ROUTER_HOOKS) laypnr -no_splash -exit -threads $(ROUTER_THREADS)

# ---------------------------------------------------------------------------
# Simulation: poppy
# ---------------------------------------------------------------------------
SIM_VERSION = poppy --version
SIM_RUN     = poppy sim -nospecify --timescale 1ns/1ps
SIM_LIBRARY = -v
# Every instance of module $(1) in two states, starting from a state drawn
# from seed $(2); the rest of the simulation keeps four states.
SIM_RANDOM_START = --two-state=random:$(2) --two-state-module $(1)
# At most $(1) threads for one simulation and for its build
SIM_THREADS = --threads $(1) --build-threads $(1)

# ---------------------------------------------------------------------------
# Equivalence: eqcheck against a gatesyn reference
# ---------------------------------------------------------------------------
EQUIV_VERSION = eqcheck --version
EQUIV_REF     = gatesyn ref
EQUIV_RUN     = eqcheck --config
