# Tools of the flow

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route, through the OpenROAD flow
export OPENROAD_EXE = /usr/local/bin/laypnr

# Simulation
SIMULATOR = poppy
SCAN_SIMULATOR = tools/scan_sim.sh

# Equivalence
EQUIV = eqcheck
EQUIV_SCRIPT = tools/eqcheck/run.sh
EQUIV_MUTANT_SCRIPT = tools/eqcheck/mutant.sh
EQUIV_UNIT_SCRIPT = tools/eqcheck/unit.sh
