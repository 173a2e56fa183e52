# Layout part of the eco2 revision's rxe_cluster sign-off: databases, GDS, synthesized netlist and frozen items
# Change order 2 patches the top's event arbiter on the routed top of change order 1, which is the base's. The ECO
# stage (flow/eco) writes the revision into eco_build from the routed cluster in eco_base. Another pair is judged
# with -D eco_build=FOLDER -D eco_base=FOLDER.

[vars]
eco_build = "build/eco_flow/eco2"
eco_base = "build/rxe_cluster"
# The stage's routing check reads its last round's database with -D eco_odb=final
eco_odb = "rxe_cluster"

[files]
synth = "$eco_build/rxe_cluster_synth.v"
odb = "$eco_build/$eco_odb.odb"
gds = "$eco_build/rxe_cluster.gds"

# Pins, outline and clock tree stay as the base has them. The eight urgent flags are new sinks on existing leaves
# near the arbiter.
[frozen]
start = "$eco_base/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_event_arbiter.urgent*"]
reason = "change order 2 adds the arbiter's eight registered urgent flags, clocked from leaves beside the arbiter"
