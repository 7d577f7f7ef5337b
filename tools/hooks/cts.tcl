# Clock tree options of the placement tool

# Bound the skew of the tree
# Without a bound the tree builder spends skew on data paths, which the
# budget across both levels cannot afford.
lappend cts_options -max_skew $env(CTS_MAX_SKEW)
