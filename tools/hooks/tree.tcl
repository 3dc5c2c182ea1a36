# Layout tool options for the clock tree

# Bound the skew that the tree builder may spend on timing
lappend tree_options -max_skew $tree_skew_limit

# Build each divided tree to its own length
# The flow delays the divided trees to their offset behind clk_core itself, so the tree builder
# must not stretch them to the clk_core tree.
lappend tree_options -no_tree_balance
