# Partition clock tree adjustments

# None: the memories hang on the register tree, and the tree is balanced as built.
