# Clock trees evened out on their global routes

# The trees were balanced on estimates that do not see the ways round the
# macros, which delay the branches to the north band most.
repair_clock_tree -max_skew $::clock_max_skew
