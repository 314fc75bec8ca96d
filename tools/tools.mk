# SYNTHESIS
SYN        := gatesyn
SYN_SCRIPT := tools/synth.tcl

# Reference of the RTL for the equivalence check, one flat module of word-level cells.
SYN_REF    := $(SYN) ref

# PLACE AND ROUTE
PNR        := laypnr -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION
SIM        := poppy

# EQUIVALENCE
LEC        := eqcheck
LEC_JOB_SCRIPT := tools/eqcheck_job.py
LEC_JOB    := $(PYTHON) $(LEC_JOB_SCRIPT)
LEC_BUDGET := 3600

# TOOL MESSAGES
# Synthesis only warns where an SDC command fails or names nothing (SDC-002), where a
# register has no clock (SDC-003) and where port bits have no delay (SDC-006). Each of
# these stops the build.
SYN_SDC_FAULTS := SDC-00[236]

# The result line of a synthesis log: cells, registers, area and the estimated slack.
SYN_RESULT_NOTE := \[FLOW-040\]
