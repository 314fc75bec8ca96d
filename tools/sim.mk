# SIMULATOR COMMANDS OF THE PROJECT'S OWN CHECKS
# The check scripts fill in {files}, a file that lists the sources one a line, and
# {top}, the testbench module, and append their plusargs. The simulator exits 1 on
# $error or $fatal. Each run is held to two threads.
SIM_CHECK_THREADS := 2
SIM_THREAD_OPTIONS := --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS)

# Gate-level netlists with the kit's cell models, functional only: the models'
# specify blocks and timing checks are left out.
SIM_GATES := $(SIM) sim -nospecify $(SIM_THREAD_OPTIONS) -f {files} --top {top}

# RTL in four states, registers starting unknown.
SIM_FOUR_STATE := $(SIM) sim $(SIM_THREAD_OPTIONS) -f {files} --top {top}
