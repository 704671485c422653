# Top level ECO

# Changes to the frozen top level are scripts on its routed database, with any
# RTL change as a patch that make applies to a copy.
