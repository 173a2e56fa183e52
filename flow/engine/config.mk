# rxe_engine synthesis in ORFS
PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rxe_engine
export DESIGN_NICKNAME = rxe_engine

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/rxe_pkg.sv \
                       $(PROJECT_ROOT)/rtl/lib/rxe_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/rxe_sram_*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/rxe_engine.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Mapping at the slow corner
# LVT comes first because it gives the flops and the clock buffers. The adder map is left empty and Yosys's generic
# ABC pass is skipped, because on this kit both give slower logic at 800 MHz than the mapping ABC does alone.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Module names stay on the cells so that area and paths can be read per unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
