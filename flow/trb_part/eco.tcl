# Partition ECO edits

# None beyond the flow's own hold repair in shift mode.
