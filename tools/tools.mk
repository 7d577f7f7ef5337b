# Tool commands

# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# placement and routing, which reads OpenROAD Tcl
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# simulation and equivalence
SIM_RUN = poppy sim
EQ_RUN = eqcheck --config

# hooks with the placement and routing tool's own options
PNR_HOOKS := tools/hooks
PNR_HOOK_FILES := $(wildcard $(PNR_HOOKS)/*.tcl)

# equivalence check targets
include tools/eqcheck.mk
include tools/sim.mk
include tools/scan.mk
include tools/ir.mk
