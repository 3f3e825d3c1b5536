# The tree builder spends skew on setup unless -max_skew bounds it. Copies of
# the clock gates next to their registers took 0.2 ns off the insertion of clk.
lappend tree_options -max_skew $tree_skew -clone_clock_gates
