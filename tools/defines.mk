# ===========================================================================
# defines.mk : macro definitions and macro views passed to each tool
# ===========================================================================
# Kept apart from tools.mk, whose content is an input of every released
# stage. $(1) is the design list's definitions, NAME=VALUE each.

SIM_DEFINES   = $(addprefix -D,$(1))
SYNTH_DEFINE  = SYNTH_DEFINES="$(1)"
EQUIV_DEFINE  = EQUIV_DEFINES="$(1)"

# Extra macro views for the equivalence proof: $(1) the masters
EQUIV_MACRO   = EQUIV_MACROS="$(foreach master,$(1),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)"
