# The tree builder spends skew on data paths unless a bound is given, and the port budgets need the
# registers near the mean arrival. An 80 ps slew aim, against 50 ps before, takes about a fifth of the
# power of the always-running tree above the clock gates.
lappend ::cts_options -max_skew 40 -max_slew 80
