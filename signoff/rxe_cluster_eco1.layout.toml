# Layout part of the eco1 revision's rxe_cluster sign-off: databases, GDS, synthesized netlist and frozen items
# Change order 1 touches only the engines, so the top's database is a copy of the base's, and its netlist is the
# base's. Its stream carries the revised engine.

[files]
synth = "build/rxe_cluster/1_synth.v"
odb = "build/eco_flow/eco1/rxe_cluster.odb"
gds = "build/eco_flow/eco1/rxe_cluster.gds"

[frozen]
start = "build/rxe_cluster/final.odb"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
