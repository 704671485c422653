# Partition clock tree

# The tree starts from the placed database. The bank clock pins are taken off
# the net before clock_tree_synthesis and hung on the register tree after it,
# so that the banks are not balanced on a separate macro tree. The constraints
# are read again once the tree exists, since the port budgets then count from
# the mean clock arrival at the registers.
