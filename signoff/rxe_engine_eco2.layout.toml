# Layout part of the eco2 revision's rxe_engine sign-off: databases, GDS, synthesized netlist and frozen items
# Change order 2 leaves the engine as change order 1 made it, so the revision signs off the same layout.

[files]
synth = "build/eco_flow/eco1/synth.v"
odb = "build/eco_flow/eco1/final.odb"
gds = "build/eco_flow/eco1/final.gds"

[frozen]
start = "build/eco_flow/eco1/final.odb"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
