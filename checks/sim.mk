# Scan shift and four-state reset simulations in Icarus, on the final netlists by default, and the reset spread
# simulation on RTL. Included from the project's Makefile and run from the project root.

SIM_BUILD ?= build/checks_sim
SIM_ENGINE_NETLIST ?= build/rxe_engine/final.v
SIM_CLUSTER_NETLIST ?= build/rxe_cluster/final.v
SIM_TIMEOUT ?= 7200

sim_scan = python3 checks/sim/scan_shift.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) --chains $(3) \
           --build $(SIM_BUILD)/scan_$(1) --timeout $(SIM_TIMEOUT)
sim_reset = python3 checks/sim/four_state_reset.py --top $(1) $(2) --build $(SIM_BUILD)/reset_$(1)$(3) \
            --timeout $(SIM_TIMEOUT)

.PHONY: scan-shift scan-shift-engine scan-shift-cluster
.PHONY: four-state-reset four-state-reset-engine four-state-reset-cluster four-state-reset-rtl
.PHONY: reset-spread

# Each level runs even when the other fails, and the target fails if either does
scan-shift:
	status=0; \
	$(call sim_scan,rxe_engine,$(SIM_ENGINE_NETLIST),4) || status=1; \
	$(call sim_scan,rxe_cluster,$(SIM_CLUSTER_NETLIST) $(SIM_ENGINE_NETLIST),36) || status=1; \
	exit $$status

scan-shift-engine:
	$(call sim_scan,rxe_engine,$(SIM_ENGINE_NETLIST),4)

scan-shift-cluster:
	$(call sim_scan,rxe_cluster,$(SIM_CLUSTER_NETLIST) $(SIM_ENGINE_NETLIST),36)

four-state-reset:
	status=0; \
	$(call sim_reset,rxe_engine,--rtl,_rtl) || status=1; \
	$(call sim_reset,rxe_cluster,--rtl,_rtl) || status=1; \
	$(call sim_reset,rxe_engine,--netlist $(SIM_ENGINE_NETLIST),) || status=1; \
	$(call sim_reset,rxe_cluster,--netlist $(SIM_CLUSTER_NETLIST) --netlist $(SIM_ENGINE_NETLIST),) || status=1; \
	exit $$status

four-state-reset-rtl:
	status=0; \
	$(call sim_reset,rxe_engine,--rtl,_rtl) || status=1; \
	$(call sim_reset,rxe_cluster,--rtl,_rtl) || status=1; \
	exit $$status

four-state-reset-engine:
	$(call sim_reset,rxe_engine,--netlist $(SIM_ENGINE_NETLIST),)

four-state-reset-cluster:
	$(call sim_reset,rxe_cluster,--netlist $(SIM_CLUSTER_NETLIST) --netlist $(SIM_ENGINE_NETLIST),)

# APB bridge and configuration bus in Icarus, with the APB reset reaching the bridge's flops at different times
RESET_SPREAD_BUILD ?= build/sim/reset_spread
RESET_SPREAD_RTL ?= rtl
reset_spread_sources = $(addprefix $(RESET_SPREAD_RTL)/,lib/rxe_sync.sv lib/rxe_reset_sync.sv \
                       cluster/rxe_reset_control.sv cluster/rxe_apb_bridge.sv cluster/rxe_config_bus.sv)

reset-spread:
	mkdir -p $(RESET_SPREAD_BUILD)
	iverilog -g2012 -o $(RESET_SPREAD_BUILD)/reset_spread.vvp -s rxe_reset_spread_tb tb/rxe_reset_spread_tb.sv \
	    $(reset_spread_sources)
	status=0; \
	vvp -n $(RESET_SPREAD_BUILD)/reset_spread.vvp > $(RESET_SPREAD_BUILD)/reset_spread.log 2>&1 || status=1; \
	cat $(RESET_SPREAD_BUILD)/reset_spread.log; \
	grep -q '^reset spread: PASS' $(RESET_SPREAD_BUILD)/reset_spread.log || status=1; \
	exit $$status
