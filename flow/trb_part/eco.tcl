# Partition ECO

# Changes to a frozen partition are scripts on its routed database, with any
# RTL change as a patch that make applies to a copy.
