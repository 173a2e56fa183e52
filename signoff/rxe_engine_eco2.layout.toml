# Layout part of the eco2 revision's rxe_engine sign-off: databases, GDS, synthesized netlist and frozen items
# Change order 2 leaves the engine as change order 1 made it, so the revision signs off the same layout. A database
# can't be judged against itself, so the frozen items are those of change order 1 against the base engine.

[files]
synth = "build/eco_flow/eco1/synth.v"
odb = "build/eco_flow/eco1/final.odb"
gds = "build/eco_flow/eco1/final.gds"

[frozen]
start = "build/rxe_engine/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_config/g_bound[*].open_flag$_DFF_P_"]
reason = "change order 1 adds one OPEN flop per counter bound, clocked from a leaf of that bound's own clock gate"
