# The tree is evened out by skew alone, with the memories still off it.
estimate_parasitics -placement
repair_clock_tree -no_timing -max_skew 20 -rounds 3
