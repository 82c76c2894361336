# ============================================================================
# sim.mk  --  simulator commands for the simulation checks
# ============================================================================

SIM_VERSION := $(shell poppy --version 2>/dev/null)

# testbench runs: tools/sim.sh MODE WORK_DIR TOP FILE_LIST
SIM          = bash tools/sim.sh
export SIM
