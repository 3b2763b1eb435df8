# Tools of the project

# Synthesis
SYNTH_CMD := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route: the router takes OpenROAD's commands and the flow's variables
OPENROAD_EXE := /usr/local/bin/laypnr

# The router's own settings for the flow: a pinned placement seed
ROUTER_FLOW_VARS := PNR_SEED=1

# Pictures of a layout need OpenROAD itself, which reads the router's DEF
PICTURE_CMD := openroad

# Equivalence and simulation
EQUIV_CMD := eqcheck
SIM_CMD := poppy sim

# Gate-level simulation of netlists with the kit's cell models
GATE_SIM := tools/gate_sim.sh
