# Simulator command lines of the project's own checks
# The checks fill in {files}, {top} and {seed} and add their plusargs.

# Four-state simulation of netlists with the kit's cell models, delays and checks off
SIM_FOUR_STATE := $(SIM_RUN) -nospecify --threads $(THREADS) -f {files} --top {top} --seed {seed}
