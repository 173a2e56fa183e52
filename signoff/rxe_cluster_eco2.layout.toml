# Layout part of the eco2 revision's rxe_cluster sign-off: databases, GDS, synthesized netlist and frozen items
# Change order 2 patches the top's event arbiter on the routed top of change order 1, which is the base's.

[files]
synth = "build/eco_flow/eco2/rxe_cluster_synth.v"
odb = "build/eco_flow/eco2/rxe_cluster.odb"
gds = "build/eco_flow/eco2/rxe_cluster.gds"

# Pins, outline and clock tree stay as the base has them. The eight urgent flags are new sinks on existing leaves
# near the arbiter.
[frozen]
start = "build/rxe_cluster/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_event_arbiter/urgent*"]
reason = "change order 2 adds the arbiter's eight registered urgent flags, clocked from a leaf beside the arbiter"
