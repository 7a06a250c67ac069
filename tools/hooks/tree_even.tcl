# Evens out the built clock tree, judged by skew alone
repair_clock_tree -max_skew 30 -no_timing
