# laypnr: no skew on purpose, so that registers on port paths stay at the mean arrival and repairs keep the tree
lappend cts_options -max_skew 0
