# Simulator command lines of the project's own checks
# The checks fill in {files}, {top} and {seed} and add their plusargs.

# Four-state simulation of netlists with the kit's cell models, delays and checks off
SIM_FOUR_STATE := $(SIM_RUN) -nospecify --threads $(THREADS) -f {files} --top {top} --seed {seed}

# The same, writing the switching activity of one scope as SAIF from {start_ps} to the end of the run.
# Registers without a reset start at random values, as in silicon, so that no datapath idles unknown.
SIM_ACTIVITY := $(SIM_FOUR_STATE) --build-threads $(THREADS) -initreg random:{seed} --activity {activity} \
  --activity-scope {scope} --activity-from {start_ps}
