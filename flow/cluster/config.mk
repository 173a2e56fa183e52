# rxe_cluster synthesis by ORFS, with rxe_engine as a hardened block

export PLATFORM = asap7
export DESIGN_NAME = rxe_cluster
export DESIGN_NICKNAME = rxe_cluster

export VERILOG_FILES = $(CLUSTER_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/rxe_cluster.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Synthesis maps at the slow corner. LVT gives the flops and the buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT

# The kit's adder map builds the 32-bit statistics counters as ripple chains of HAxp5, which
# miss the period by about 130 ps. Plain gates and a Kogge-Stone carry meet it.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# The engine is a black box here, read from its abstract and its slow timing view
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_LIBS = $(ENGINE_LIB_SLOW)

export SYNTH_HIERARCHICAL = 0
