# Layout part of the eco1 revision's rxe_engine sign-off: databases, GDS, synthesized netlist and frozen items
# The revision is the base's final database patched by the ECO stage, which is still to be written.

[files]
synth = "build/eco_flow/eco1/synth.v"
odb = "build/eco_flow/eco1/final.odb"
gds = "build/eco_flow/eco1/final.gds"

# Pins, outline and clock tree stay as the base has them. The four OPEN flops are new sinks on existing leaves of
# the counter-bound clock gates.
[frozen]
start = "build/rxe_engine/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_config/g_bound[*].open_flag$_DFF_P_"]
reason = "change order 1 adds one OPEN flop per counter bound, clocked from a leaf of that bound's own clock gate"
