# Top level clock tree

# clk runs from the middle of the north edge down the column channel to an
# H-tree that reaches the four partition clock pins. The top's own flip-flops
# and register files are balanced to the partitions' flip-flops, using the
# clock latency in the partition's timing views. refclk gets its own small
# tree in the east strip. The constraints are read again once the trees exist.
