# The tree builder spends skew on data paths unless a bound is given, and the port budgets need the
# registers near the mean arrival.
lappend ::cts_options -max_skew 40 -max_slew 50
