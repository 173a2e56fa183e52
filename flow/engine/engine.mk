# rxe_engine partition: synthesis in ORFS, then floorplan, power grid, placement, clock tree, routing and views in
# OpenROAD, and the GDS in KLayout
#
# Each stage waits on a stamp that holds a hash of its inputs' content. A stamp is rewritten only when that hash
# changes, so a stage runs again when an input's content changes, and never for a date alone.

ENGINE_BUILD := build/rxe_engine
ENGINE_FLOW := flow/engine
ENGINE_THREADS := 8
ENGINE_SDC := constraints/rxe_engine.sdc constraints/rxe_engine_scan.sdc
ENGINE_RTL = rtl/rxe_pkg.sv rtl/lib/rxe_clock_gate.sv $(sort $(wildcard rtl/lib/rxe_sram_*.sv)) \
  $(sort $(wildcard rtl/engine/*.sv))
ENGINE_STAMPS := $(ENGINE_BUILD)/stamps
ENGINE_LOGS := $(ENGINE_BUILD)/logs
ENGINE_REPORTS := $(ENGINE_BUILD)/reports

# The platform sets its own DONT_USE_CELLS, so the list is given on make's command line. DFFHQx4 has no scan twin.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ENGINE_ORFS = TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/$(ENGINE_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(ENGINE_BUILD)/orfs \
  NUM_CORES=$(ENGINE_THREADS) "DONT_USE_CELLS=$(ENGINE_DONT_USE)"
ENGINE_ORFS_RESULTS := $(ENGINE_BUILD)/orfs/results/asap7/rxe_engine/base
ENGINE_OPENROAD = ENGINE_BUILD=$(ENGINE_BUILD) openroad -no_init -threads $(ENGINE_THREADS) -exit

# $(1): input files, $(2): settings that are no file
define engine_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ cat $@.files; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: engine engine-synth engine-floorplan engine-grid engine-place engine-views engine-views-placed engine-picture
.PHONY: engine-force
.PHONY: engine-cts engine-global-route engine-route engine-final
engine: engine-views engine-picture
engine-synth: $(ENGINE_BUILD)/synth.v
engine-floorplan: $(ENGINE_BUILD)/floorplan.odb
engine-grid: $(ENGINE_BUILD)/grid.odb
engine-place: $(ENGINE_BUILD)/placed.odb
engine-views: $(ENGINE_BUILD)/views/rxe_engine.lef
engine-views-placed: $(ENGINE_BUILD)/views_placed/rxe_engine.lef
engine-picture: $(ENGINE_REPORTS)/placed.png $(ENGINE_REPORTS)/final.png
engine-cts: $(ENGINE_BUILD)/cts.odb
engine-global-route: $(ENGINE_BUILD)/global_route.odb
engine-route: $(ENGINE_BUILD)/routed.odb
engine-final: $(ENGINE_BUILD)/final.odb
engine-force:

# Synthesis
$(ENGINE_STAMPS)/synth: engine-force
	$(call engine_stamp,$(ENGINE_RTL) constraints/rxe_engine.sdc $(ENGINE_FLOW)/config.mk,$(ENGINE_DONT_USE) $(ENGINE_THREADS))

$(ENGINE_BUILD)/synth.v: $(ENGINE_STAMPS)/synth
	@mkdir -p $(ENGINE_LOGS) $(ENGINE_REPORTS)
	$(ENGINE_ORFS) clean_synth > $(ENGINE_LOGS)/synth.log 2>&1
	$(ENGINE_ORFS) synth >> $(ENGINE_LOGS)/synth.log 2>&1
	cp $(ENGINE_BUILD)/orfs/reports/asap7/rxe_engine/base/synth_stat.txt $(ENGINE_REPORTS)/synth_stat.txt
	cp $(ENGINE_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan
$(ENGINE_STAMPS)/floorplan: $(ENGINE_BUILD)/synth.v engine-force
	$(call engine_stamp,$< $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_FLOW)/libraries.tcl)

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_STAMPS)/floorplan
	$(ENGINE_OPENROAD) $(ENGINE_FLOW)/floorplan.tcl > $(ENGINE_LOGS)/floorplan.log 2>&1

# Power grid
$(ENGINE_STAMPS)/grid: $(ENGINE_BUILD)/floorplan.odb engine-force
	$(call engine_stamp,$< $(ENGINE_FLOW)/pdn.tcl $(ENGINE_FLOW)/libraries.tcl)

$(ENGINE_BUILD)/grid.odb: $(ENGINE_STAMPS)/grid
	$(ENGINE_OPENROAD) $(ENGINE_FLOW)/pdn.tcl > $(ENGINE_LOGS)/grid.log 2>&1

# Placement at the slow corner, with scan
$(ENGINE_STAMPS)/place: $(ENGINE_BUILD)/grid.odb engine-force
	$(call engine_stamp,$< $(ENGINE_FLOW)/place.tcl $(ENGINE_FLOW)/libraries.tcl flow/scripts/scan.tcl $(ENGINE_SDC),)

$(ENGINE_BUILD)/placed.odb: $(ENGINE_STAMPS)/place
	$(ENGINE_OPENROAD) $(ENGINE_FLOW)/place.tcl > $(ENGINE_LOGS)/place.log 2>&1
	sed -n '/Final congestion report/,/^Total/p' $(ENGINE_LOGS)/place.log > $(ENGINE_REPORTS)/place_congestion.txt

# Clock tree at both corners, then setup and hold repair against it
ENGINE_CORNER_SCRIPTS := $(ENGINE_FLOW)/corners.tcl $(ENGINE_FLOW)/libraries.tcl

$(ENGINE_STAMPS)/cts: $(ENGINE_BUILD)/placed.odb engine-force
	$(call engine_stamp,$< $(ENGINE_FLOW)/cts.tcl flow/scripts/scan_leaves.tcl flow/scripts/scan_order.py $(ENGINE_CORNER_SCRIPTS) $(ENGINE_SDC),)

$(ENGINE_BUILD)/cts.odb: $(ENGINE_STAMPS)/cts
	$(ENGINE_OPENROAD) $(ENGINE_FLOW)/cts.tcl > $(ENGINE_LOGS)/cts.log 2>&1

# Global route and repair on its parasitics; the stage fails on any overflow
$(ENGINE_STAMPS)/global_route: $(ENGINE_BUILD)/cts.odb engine-force
	$(call engine_stamp,$< $(ENGINE_FLOW)/global_route.tcl $(ENGINE_CORNER_SCRIPTS) $(ENGINE_SDC),)

$(ENGINE_BUILD)/global_route.odb: $(ENGINE_STAMPS)/global_route
	$(ENGINE_OPENROAD) $(ENGINE_FLOW)/global_route.tcl > $(ENGINE_LOGS)/global_route.log 2>&1

# Detailed route
$(ENGINE_STAMPS)/route: $(ENGINE_BUILD)/global_route.odb engine-force
	$(call engine_stamp,$< $(ENGINE_FLOW)/route.tcl $(ENGINE_CORNER_SCRIPTS) $(ENGINE_SDC),)

$(ENGINE_BUILD)/routed.odb: $(ENGINE_STAMPS)/route
	ENGINE_THREADS=$(ENGINE_THREADS) $(ENGINE_OPENROAD) $(ENGINE_FLOW)/route.tcl > $(ENGINE_LOGS)/route.log 2>&1

# Fill, final database and GDS
# The GDS is streamed with the kit's layer map and the cells kept as instances. The generated .lyt names its LEFs
# relative to the DEF's folder, so it is written beside final.def; streamed from elsewhere, the vias would be lost.
ENGINE_PLATFORM = $(FLOW_HOME)/platforms/asap7
ENGINE_LEFS = $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach master,fakeram7_256x32 fakeram_256x64 fakeram7_64x256,$(ENGINE_PLATFORM)/lef/$(master).lef)
ENGINE_CELL_GDS = $(foreach flavor,L R SL,$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The closure round mends what the swaps cannot (a net whose routed slew is over the limit) with new cells, placed and
# routed alone while every other wire stays as it is, and its database becomes the final one.
ENGINE_CLOSURE_SCRIPTS = $(ENGINE_FLOW)/closure_edits.tcl $(wildcard flow/eco/route_round.tcl flow/eco/route_pass.tcl \
  flow/eco/round_finish.tcl flow/eco/hold_wires.tcl flow/eco/clear_sites.tcl)

$(ENGINE_STAMPS)/final: $(ENGINE_BUILD)/routed.odb engine-force
	$(call engine_stamp,$< $(ENGINE_FLOW)/finish.tcl $(ENGINE_FLOW)/finish_apply.tcl $(ENGINE_CLOSURE_SCRIPTS) $(ENGINE_CORNER_SCRIPTS) $(ENGINE_SDC),)

$(ENGINE_BUILD)/final.odb: $(ENGINE_STAMPS)/final
	$(ENGINE_OPENROAD) $(ENGINE_FLOW)/finish.tcl > $(ENGINE_LOGS)/final.log 2>&1
	$(ENGINE_OPENROAD) $(ENGINE_FLOW)/finish_apply.tcl > $(ENGINE_LOGS)/final_apply.log 2>&1
	for kind in odb def v spef; do mv $(ENGINE_BUILD)/final.$$kind $(ENGINE_BUILD)/finished.$$kind; done
	rm -rf $(ENGINE_BUILD)/closure
	ECO_INPUT=$(ENGINE_BUILD)/finished.odb ECO_SPEF=$(ENGINE_BUILD)/finished.spef ECO_EDITS=$(ENGINE_FLOW)/closure_edits.tcl \
	  ECO_OUTPUT=$(ENGINE_BUILD)/closure ECO_THREADS=$(ENGINE_THREADS) \
	  $(ENGINE_OPENROAD) flow/eco/route_round.tcl > $(ENGINE_LOGS)/closure.log 2>&1
	for kind in odb def v spef; do cp $(ENGINE_BUILD)/closure/final.$$kind $(ENGINE_BUILD)/final.$$kind; done
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ENGINE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ENGINE_BUILD)/klayout.lyt --lef-files $(ENGINE_LEFS) --reference-dir $(ENGINE_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rxe_engine -rd in_def=$(ENGINE_BUILD)/final.def \
	  -rd in_files="$(ENGINE_CELL_GDS)" -rd seal_file= -rd out_file=$(ENGINE_BUILD)/final.gds \
	  -rd tech_file=$(ENGINE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE_LOGS)/gds.log 2>&1

# The final stage writes the DEF, netlist, SPEF and GDS beside the database
$(ENGINE_BUILD)/final.gds $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.v $(ENGINE_BUILD)/final.spef: $(ENGINE_BUILD)/final.odb
	@test -f $@ || { echo "engine: the final stage wrote no $@"; exit 1; }

# Views for the cluster, each corner in a session of its own
# views_placed comes from the placed database with ideal clocks and serves the early cluster flow in CI. views comes
# from the final database, with the built tree and extracted wires.
engine_views = $(foreach corner,FF TT SS,ENGINE_VIEW_STAGE=$(1) ENGINE_CORNER=$(corner) $(ENGINE_OPENROAD) \
  $(ENGINE_FLOW)/views.tcl > $(ENGINE_LOGS)/views_$(1)_$(corner).log 2>&1 &&) true

$(ENGINE_STAMPS)/views_placed: $(ENGINE_BUILD)/placed.odb engine-force
	$(call engine_stamp,$< $(ENGINE_FLOW)/views.tcl flow/scripts/view_tables.tcl $(ENGINE_FLOW)/libraries.tcl $(ENGINE_SDC),)

$(ENGINE_BUILD)/views_placed/rxe_engine.lef: $(ENGINE_STAMPS)/views_placed
	$(call engine_views,placed)
	cat $(ENGINE_BUILD)/views_placed/rxe_engine_latency_*.txt > $(ENGINE_BUILD)/views_placed/rxe_engine_latency.txt

$(ENGINE_STAMPS)/views: $(ENGINE_BUILD)/final.odb engine-force
	$(call engine_stamp,$< $(ENGINE_FLOW)/views.tcl flow/scripts/view_tables.tcl $(ENGINE_FLOW)/libraries.tcl $(ENGINE_SDC),)

$(ENGINE_BUILD)/views/rxe_engine.lef: $(ENGINE_STAMPS)/views
	$(call engine_views,final)
	cat $(ENGINE_BUILD)/views/rxe_engine_latency_*.txt > $(ENGINE_BUILD)/views/rxe_engine_latency.txt

# Picture of the placed engine
$(ENGINE_STAMPS)/picture: $(ENGINE_BUILD)/placed.odb engine-force
	$(call engine_stamp,$(ENGINE_BUILD)/placed.def $(ENGINE_FLOW)/picture.py,)

$(ENGINE_REPORTS)/placed.png: $(ENGINE_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(ENGINE_BUILD)/placed.def -rd png=$@ -r $(ENGINE_FLOW)/picture.py

# Picture of the final engine
$(ENGINE_STAMPS)/picture_final: $(ENGINE_BUILD)/final.odb engine-force
	$(call engine_stamp,$(ENGINE_BUILD)/final.def $(ENGINE_FLOW)/picture.py,)

$(ENGINE_REPORTS)/final.png: $(ENGINE_STAMPS)/picture_final
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(ENGINE_BUILD)/final.def -rd png=$@ -r $(ENGINE_FLOW)/picture.py

# Supply feed points for the engine's drop analysis, written into its sign-off configuration
.PHONY: engine-feeds
engine-feeds: $(ENGINE_BUILD)/grid.odb
	ENGINE_BUILD=$(ENGINE_BUILD) FEEDS_TOML=signoff/rxe_engine.feeds.toml openroad -no_init -exit flow/engine/feed_points.tcl > $(ENGINE_LOGS)/feeds.log 2>&1
