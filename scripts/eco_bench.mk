# Bench runs of the changed RTL and netlist
