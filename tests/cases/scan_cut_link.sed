# The first scan flop in the netlist takes a constant on SI instead of its predecessor's output, which cuts
# its chain in two.
0,/\.SI([^)]*)/s//.SI(1'b0)/
