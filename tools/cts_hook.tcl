# ==============================================================================
# cts_hook.tcl: laypnr tree builder options for the clock tree stage
# ==============================================================================

# Sourced by flow/cts.tcl ahead of clock_tree_synthesis, which takes
# $tree_options.

# Skew bound
# Without -max_skew laypnr's tree builder spends skew on setup. In release
# 2.0 it left the walker's row and candidate gates 11 to 12 ps after the
# register mean, and its -max_skew also balances the branches behind the
# clock gates against the rest.
lappend tree_options -max_skew $flow(clock_max_skew)
