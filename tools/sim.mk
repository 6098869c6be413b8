# Simulator of the project's own checks

# Four states from X, with the cells' specify blocks off so that netlists run on the kit's models.
# A check fills in its file list and top.
CHECK_SIM_THREADS := 2
CHECK_SIM = $(SIM_EXE) sim -nospecify --threads $(CHECK_SIM_THREADS) --seed 1 -f {files} --top {top}

# Testbench runs in the simulator, four states, one seed
BENCH_SIM = $(SIM_EXE) sim --threads $(CHECK_SIM_THREADS) --seed 1 --timescale {timescale} -f {files} --top {top} {plusargs}
