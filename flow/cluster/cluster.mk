# rxe_cluster flow from synthesis to GDS. Included from the project's Makefile and run from the project root.

CLUSTER_BUILD ?= build/rxe_cluster
CLUSTER_FLOW := flow/cluster
CLUSTER_SDC := constraints/rxe_cluster.sdc constraints/rxe_cluster_scan.sdc
CLUSTER_THREADS ?= 8

# The engine and the SRAM wrappers inside it stay out: the engine is read from its views
CLUSTER_RTL ?= rtl/rxe_pkg.sv \
               $(filter-out rtl/lib/rxe_sram_%,$(sort $(wildcard rtl/lib/*.sv))) \
               $(sort $(wildcard rtl/cluster/*.sv))

# Engine views from the engine flow, the timing views from its placed database
ENGINE_VIEWS ?= build/rxe_engine/views
ENGINE_LEF ?= $(ENGINE_VIEWS)/rxe_engine.lef
ENGINE_LIB_SLOW ?= $(ENGINE_VIEWS)/rxe_engine_SS.lib
ENGINE_LIB_FAST ?= $(ENGINE_VIEWS)/rxe_engine_FF.lib
# Mean register clock latency inside the engine per corner, in one file or one file a corner
ENGINE_LATENCY ?= $(wildcard $(ENGINE_VIEWS)/rxe_engine_latency*.txt)
ENGINE_GDS ?= build/rxe_engine/final.gds

CLUSTER_PLATFORM = $(FLOW_HOME)/platforms/asap7
# The SLVT library gives only the clock trunk's cells (flow/cluster/cts.tcl); every other cell is LVT.
CLUSTER_LEFS = $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ENGINE_LEF)
CLUSTER_CELL_GDS = $(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# DFFHQx4 has no scan twin, and the platform's own list must be repeated when it is overridden
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CLUSTER_ENV = CLUSTER_BUILD=$(CLUSTER_BUILD) CLUSTER_SDC='$(CLUSTER_SDC)' \
              ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) ENGINE_LIB_FAST=$(ENGINE_LIB_FAST) \
              ENGINE_LATENCY='$(ENGINE_LATENCY)' \
              CLUSTER_DONT_USE='$(CLUSTER_DONT_USE)' TMPDIR=/tmp

CLUSTER_ORFS = $(CLUSTER_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CLUSTER_FLOW)/config.mk WORK_HOME=$(CLUSTER_BUILD)/orfs \
               CLUSTER_RTL='$(CLUSTER_RTL)' NUM_CORES=$(CLUSTER_THREADS) DONT_USE_CELLS='$(CLUSTER_DONT_USE)'
CLUSTER_SYNTH_RESULTS = $(CLUSTER_BUILD)/orfs/results/asap7/rxe_cluster/base

cluster_openroad = mkdir -p $(CLUSTER_BUILD)/logs && $(CLUSTER_ENV) openroad -exit -no_init -threads $(CLUSTER_THREADS) \
                   -log $(CLUSTER_BUILD)/logs/$(1).log $(CLUSTER_FLOW)/$(2).tcl

# Each stage re-runs only when the content of its inputs changed. A stage's hash covers its own
# inputs and the hash of the stage before it, and is rewritten only when it differs.
CLUSTER_COMMON := $(CLUSTER_FLOW)/views.tcl $(CLUSTER_FLOW)/flat_mean.tcl $(CLUSTER_SDC) $(ENGINE_LEF) $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST)
cluster_inputs_synth := $(CLUSTER_RTL) $(CLUSTER_FLOW)/config.mk $(CLUSTER_SDC) $(ENGINE_LEF) $(ENGINE_LIB_SLOW)
cluster_inputs_floorplan := $(CLUSTER_BUILD)/hash/synth $(CLUSTER_COMMON) $(CLUSTER_FLOW)/floorplan.tcl
cluster_inputs_engines := $(CLUSTER_BUILD)/hash/floorplan $(CLUSTER_COMMON) $(CLUSTER_FLOW)/engines.tcl
cluster_inputs_pins := $(CLUSTER_BUILD)/hash/engines $(CLUSTER_COMMON) $(CLUSTER_FLOW)/pins.tcl
cluster_inputs_pdn := $(CLUSTER_BUILD)/hash/pins $(CLUSTER_COMMON) $(CLUSTER_FLOW)/pdn.tcl
cluster_inputs_place := $(CLUSTER_BUILD)/hash/pdn $(CLUSTER_COMMON) $(CLUSTER_FLOW)/place.tcl \
                        $(CLUSTER_FLOW)/scan_order.tcl flow/scripts/scan.tcl
cluster_inputs_cts := $(CLUSTER_BUILD)/hash/place $(CLUSTER_COMMON) $(CLUSTER_FLOW)/cts.tcl $(CLUSTER_FLOW)/clock_balance.tcl $(ENGINE_LATENCY) \
                      constraints/rxe_cluster_reserve.sdc flow/scripts/scan_leaves.tcl flow/scripts/scan_order.py \
                      $(CLUSTER_FLOW)/scan_order.tcl
cluster_inputs_global_route := $(CLUSTER_BUILD)/hash/cts $(CLUSTER_COMMON) $(CLUSTER_FLOW)/global_route.tcl $(CLUSTER_FLOW)/clock_balance.tcl $(ENGINE_LATENCY) \
                               $(CLUSTER_FLOW)/global_route_nets.tcl $(CLUSTER_FLOW)/trunk_route.tcl \
                               constraints/rxe_cluster_reserve.sdc
cluster_inputs_route := $(CLUSTER_BUILD)/hash/global_route $(CLUSTER_COMMON) $(CLUSTER_FLOW)/route.tcl
# The closure rounds mend the final extraction's misses with new and resized cells, placed and routed alone while
# every other wire stays as it is. The second round judges the first one's cells on their own extraction, since the
# first reads its new nets from estimates. A third round made things worse (see the seventh pass's record). Nets that
# had wires are routed again inside guides along them (ECO_GUIDE_REACH), and held nets move only where a router marker
# names them, because nets cleared around the new cells and routed afresh came back up to 2.3 times as long. The
# sign-off's routing check then reads the database, and a last round reroutes the nets of any marker it finds. Its
# database becomes the final one.
CLUSTER_CLOSURE_SCRIPTS = $(CLUSTER_FLOW)/closure_edits.tcl $(wildcard flow/eco/route_round.tcl flow/eco/route_pass.tcl \
  flow/eco/round_finish.tcl flow/eco/hold_wires.tcl flow/eco/clear_sites.tcl flow/eco/level.tcl \
  flow/eco/mend_round.sh flow/eco/mend_edits.tcl)
cluster_inputs_final := $(CLUSTER_BUILD)/hash/route $(CLUSTER_COMMON) $(CLUSTER_FLOW)/finish.tcl $(CLUSTER_FLOW)/trunk_route.tcl \
                        $(ENGINE_LATENCY) \
                        $(CLUSTER_CLOSURE_SCRIPTS)
cluster_inputs_gds := $(CLUSTER_BUILD)/hash/final $(wildcard $(ENGINE_GDS)) $(CLUSTER_FLOW)/merge_engine_gds.py

.PHONY: cluster-force
$(CLUSTER_BUILD)/hash/%: cluster-force
	@mkdir -p $(@D)
	@sha256sum $(cluster_inputs_$*) > $@.new
	@echo 'CLUSTER_DONT_USE=$(CLUSTER_DONT_USE) CLUSTER_THREADS=$(CLUSTER_THREADS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "cluster: $* inputs changed"; fi

$(CLUSTER_BUILD)/1_synth.v: $(CLUSTER_BUILD)/hash/synth
	$(CLUSTER_ORFS) clean_synth
	$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys
	cp $(CLUSTER_SYNTH_RESULTS)/1_2_yosys.v $@

$(CLUSTER_BUILD)/2_1_floorplan.odb: $(CLUSTER_BUILD)/hash/floorplan
	$(call cluster_openroad,2_1_floorplan,floorplan)

$(CLUSTER_BUILD)/2_2_engines.odb: $(CLUSTER_BUILD)/hash/engines
	$(call cluster_openroad,2_2_engines,engines)

$(CLUSTER_BUILD)/2_3_pins.odb: $(CLUSTER_BUILD)/hash/pins
	$(call cluster_openroad,2_3_pins,pins)

$(CLUSTER_BUILD)/2_4_pdn.odb: $(CLUSTER_BUILD)/hash/pdn
	$(call cluster_openroad,2_4_pdn,pdn)

$(CLUSTER_BUILD)/3_place.odb: $(CLUSTER_BUILD)/hash/place
	$(call cluster_openroad,3_place,place)

$(CLUSTER_BUILD)/4_cts.odb: $(CLUSTER_BUILD)/hash/cts
	$(call cluster_openroad,4_cts,cts)

$(CLUSTER_BUILD)/5_1_global_route.odb: $(CLUSTER_BUILD)/hash/global_route
	$(call cluster_openroad,5_1_global_route,global_route)

$(CLUSTER_BUILD)/5_2_route.odb: $(CLUSTER_BUILD)/hash/route
	$(call cluster_openroad,5_2_route,route)

# $(1): input database without its extension, $(2): output folder, both under CLUSTER_BUILD
cluster_closure = $(CLUSTER_ENV) ECO_LEVEL=cluster ECO_INPUT=$(CLUSTER_BUILD)/$(1).odb ECO_SPEF=$(CLUSTER_BUILD)/$(1).spef \
  ECO_EDITS=$(CLUSTER_FLOW)/closure_edits.tcl ECO_OUTPUT=$(CLUSTER_BUILD)/$(2) ECO_GUIDE_REACH=20 ECO_ROUTE_ITERATIONS=20 \
  ECO_THREADS=$(CLUSTER_THREADS) openroad -no_init -threads $(CLUSTER_THREADS) -exit flow/eco/route_round.tcl \
  > $(CLUSTER_BUILD)/logs/$(2).log 2>&1

$(CLUSTER_BUILD)/final.odb: $(CLUSTER_BUILD)/hash/final
	$(call cluster_openroad,6_final,finish)
	for kind in odb def v spef; do mv $(CLUSTER_BUILD)/final.$$kind $(CLUSTER_BUILD)/finished.$$kind; done
	rm -rf $(CLUSTER_BUILD)/closure $(CLUSTER_BUILD)/closure2
	$(call cluster_closure,finished,closure)
	$(call cluster_closure,closure/final,closure2)
	$(CLUSTER_ENV) ECO_LEVEL=cluster ECO_THREADS=$(CLUSTER_THREADS) bash flow/eco/mend_round.sh signoff/rxe_cluster.toml \
	  $(CLUSTER_BUILD)/closure2 -D layout=$(shell realpath -m --relative-to=build/rxe_cluster $(CLUSTER_BUILD))/closure2/final
	for kind in odb def v spef; do cp $(CLUSTER_BUILD)/closure2/final.$$kind $(CLUSTER_BUILD)/final.$$kind; done

# The final stage writes the DEF, netlist and SPEF beside the database
$(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/final.spef: $(CLUSTER_BUILD)/final.odb
	@test -f $@ || { echo "cluster: the final stage wrote no $@"; exit 1; }

# GDS of the final DEF with the kit's cells, the engine left empty, and then the engine's own GDS put in by
# merge_engine_gds.py, which keeps each of its cells as the engine's library draws it. The generated .lyt names its
# LEFs relative to the DEF's folder, so it is written beside final.def; streamed from elsewhere, the vias would be lost.
$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/hash/gds
	@test -f "$(ENGINE_GDS)" || { echo "cluster: no engine GDS at '$(ENGINE_GDS)'; set ENGINE_GDS or build the engine's GDS first"; exit 1; }
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CLUSTER_PLATFORM)/KLayout/asap7.lyt \
	  --output $(CLUSTER_BUILD)/klayout.lyt --lef-files $(CLUSTER_LEFS) --reference-dir $(CLUSTER_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*|rxe_engine' klayout -zz -rd design_name=rxe_cluster -rd in_def=$(CLUSTER_BUILD)/final.def \
	  -rd in_files="$(CLUSTER_CELL_GDS)" -rd seal_file= -rd out_file=$(CLUSTER_BUILD)/final_top.gds \
	  -rd tech_file=$(CLUSTER_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER_BUILD)/logs/gds.log 2>&1
	klayout -zz -rd top=$(CLUSTER_BUILD)/final_top.gds -rd engine=$(ENGINE_GDS) -rd cell=rxe_engine -rd out=$@ \
	  -r $(CLUSTER_FLOW)/merge_engine_gds.py >> $(CLUSTER_BUILD)/logs/gds.log 2>&1
	rm -f $(CLUSTER_BUILD)/final_top.gds

# The hash files order the stages, and each stage also needs the database before it. The engine
# flow writes its views first.
$(CLUSTER_BUILD)/hash/synth: $(ENGINE_LEF)
$(CLUSTER_BUILD)/hash/floorplan: $(CLUSTER_BUILD)/1_synth.v
$(CLUSTER_BUILD)/hash/engines: $(CLUSTER_BUILD)/2_1_floorplan.odb
$(CLUSTER_BUILD)/hash/pins: $(CLUSTER_BUILD)/2_2_engines.odb
$(CLUSTER_BUILD)/hash/pdn: $(CLUSTER_BUILD)/2_3_pins.odb
$(CLUSTER_BUILD)/hash/place: $(CLUSTER_BUILD)/2_4_pdn.odb
$(CLUSTER_BUILD)/hash/cts: $(CLUSTER_BUILD)/3_place.odb
$(CLUSTER_BUILD)/hash/global_route: $(CLUSTER_BUILD)/4_cts.odb
$(CLUSTER_BUILD)/hash/route: $(CLUSTER_BUILD)/5_1_global_route.odb
$(CLUSTER_BUILD)/hash/final: $(CLUSTER_BUILD)/5_2_route.odb
$(CLUSTER_BUILD)/hash/gds: $(CLUSTER_BUILD)/final.odb

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-global-route cluster-route cluster-final cluster-gds
.PHONY: cluster-congestion cluster-check-floorplan
cluster-synth: $(CLUSTER_BUILD)/1_synth.v
cluster-floorplan: $(CLUSTER_BUILD)/2_4_pdn.odb
cluster-place: $(CLUSTER_BUILD)/3_place.odb
cluster-cts: $(CLUSTER_BUILD)/4_cts.odb
cluster-global-route: $(CLUSTER_BUILD)/5_1_global_route.odb
cluster-route: $(CLUSTER_BUILD)/5_2_route.odb
cluster-final: $(CLUSTER_BUILD)/final.odb
cluster-gds: $(CLUSTER_BUILD)/final.gds

# Global routing of the placed database takes 15 to 30 minutes, so it stays out of the stages
cluster-congestion: $(CLUSTER_BUILD)/3_place.odb
	$(call cluster_openroad,3_place_congestion,congestion)

cluster-check-floorplan: $(CLUSTER_BUILD)/3_place.odb
	$(CLUSTER_ENV) python3 tests/floorplan_check.py --odb $(CLUSTER_BUILD)/3_place.odb

# Pictures of the placed and the final cluster
.PHONY: cluster-picture
cluster-picture: $(CLUSTER_BUILD)/reports/3_place.png $(CLUSTER_BUILD)/reports/final.png
$(CLUSTER_BUILD)/reports/final.png: $(CLUSTER_BUILD)/final.odb $(CLUSTER_FLOW)/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(CLUSTER_BUILD)/final.def -rd engine_lef=$(ENGINE_LEF) -rd routed=1 \
	  -rd png=$@ -r $(CLUSTER_FLOW)/picture.py
$(CLUSTER_BUILD)/reports/3_place.png: $(CLUSTER_BUILD)/3_place.odb $(CLUSTER_FLOW)/picture.py
	@mkdir -p $(@D)
	echo 'read_db $(CLUSTER_BUILD)/3_place.odb; write_def $(CLUSTER_BUILD)/3_place.def' > $(CLUSTER_BUILD)/write_def.tcl
	openroad -no_init -exit $(CLUSTER_BUILD)/write_def.tcl > $(CLUSTER_BUILD)/logs/write_def.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(CLUSTER_BUILD)/3_place.def -rd engine_lef=$(ENGINE_LEF) -rd png=$@ -r $(CLUSTER_FLOW)/picture.py

# The clock trunk on the global route's estimate and on the final extraction, load by load, and its routed wires
# by layer (reads the routed database; changes nothing)
.PHONY: cluster-trunk-trace
cluster-trunk-trace:
	@mkdir -p $(CLUSTER_BUILD)/reports $(CLUSTER_BUILD)/logs
	$(CLUSTER_ENV) TRUNK_STAGE=5_1_global_route TRUNK_OUT=$(CLUSTER_BUILD)/reports/trunk_global_route.txt \
	  openroad -exit -no_init -threads 1 $(CLUSTER_FLOW)/trunk_trace.tcl > $(CLUSTER_BUILD)/logs/trunk_trace_gr.log 2>&1
	$(CLUSTER_ENV) TRUNK_STAGE=final TRUNK_OUT=$(CLUSTER_BUILD)/reports/trunk_final.txt \
	  openroad -exit -no_init -threads 1 $(CLUSTER_FLOW)/trunk_trace.tcl > $(CLUSTER_BUILD)/logs/trunk_trace_final.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(CLUSTER_BUILD)/final.def -rd png=$(CLUSTER_BUILD)/reports/trunk.png \
	  -r $(CLUSTER_FLOW)/trunk_picture.py | tee $(CLUSTER_BUILD)/reports/trunk_layers.txt

# The trunk alone in detailed routing on the global route's database, its M6 guides widened by TRUNK_WIDEN um, traced
# and drawn (a probe of the trunk's routing; changes no stage's database)
.PHONY: cluster-trunk-alone
TRUNK_WIDEN ?= 0
cluster-trunk-alone:
	@mkdir -p $(CLUSTER_BUILD)/trunk_alone_$(TRUNK_WIDEN)
	$(CLUSTER_ENV) TRUNK_WIDEN=$(TRUNK_WIDEN) TRUNK_ALONE_OUT=$(CLUSTER_BUILD)/trunk_alone_$(TRUNK_WIDEN) \
	  openroad -exit -no_init -threads 4 $(CLUSTER_FLOW)/trunk_alone.tcl > $(CLUSTER_BUILD)/trunk_alone_$(TRUNK_WIDEN)/route.log 2>&1
	$(CLUSTER_ENV) TRUNK_STAGE=alone TRUNK_SPEF=$(CLUSTER_BUILD)/trunk_alone_$(TRUNK_WIDEN)/trunk.spef \
	  TRUNK_OUT=$(CLUSTER_BUILD)/trunk_alone_$(TRUNK_WIDEN)/trunk_trace.txt \
	  openroad -exit -no_init -threads 1 $(CLUSTER_FLOW)/trunk_trace.tcl > $(CLUSTER_BUILD)/trunk_alone_$(TRUNK_WIDEN)/trace.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(CLUSTER_BUILD)/trunk_alone_$(TRUNK_WIDEN)/trunk.def \
	  -rd png=$(CLUSTER_BUILD)/trunk_alone_$(TRUNK_WIDEN)/trunk.png -r $(CLUSTER_FLOW)/trunk_picture.py \
	  | tee $(CLUSTER_BUILD)/trunk_alone_$(TRUNK_WIDEN)/trunk_layers.txt

# Cell area and groups along the spine, for any stage's database (SPINE_STAGE=5_1_global_route, say)
.PHONY: cluster-spine-map
SPINE_STAGE ?= 3_place
cluster-spine-map:
	$(CLUSTER_ENV) SPINE_STAGE=$(SPINE_STAGE) openroad -exit -no_init $(CLUSTER_FLOW)/spine_map.tcl
