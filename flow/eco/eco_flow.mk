# Change orders on the routed engine and top: the revision's synthesis, the functional patch, route rounds of the
# changed nets with fill, timing repair, GDS, views and the revision's checks. Included from the project's Makefile
# and run from the project root.
#
# ECO 1 starts from a routed base engine (ECO_BASE, with final.odb, .def, .v and .spef) and writes the revision into
# ECO1_OUT. ECO 2 starts from a routed cluster (ECO_CLUSTER_BASE) and writes into ECO2_OUT. The patched sources
# come from eco/eco.mk (build/eco1/src, build/eco2/src).

ECO_FLOW := flow/eco
ECO_BUILD := build/eco_flow
ECO_BASE ?= build/rxe_engine
ECO1_OUT ?= $(ECO_BUILD)/eco1
ECO1_SIGNOFF_OUT ?= build/signoff/$(notdir $(ECO1_OUT))_layout
ECO1_SOURCE := build/eco1/src
ECO_THREADS := 4
ECO_OPENROAD = openroad -no_init -threads $(ECO_THREADS) -exit
# Change order 2's route rounds at the top run at a thread count of their own: they are the longest step of a full
# build and run when little else does. The router's result depends on the count, so it is fixed here.
ECO2_THREADS := 8
ECO2_OPENROAD = openroad -no_init -threads $(ECO2_THREADS) -exit
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_LIB_DIR = $(ECO_PLATFORM)/lib/NLDM
ECO_LIBERTY = $(foreach flavor,L R SL,$(ECO_LIB_DIR)/asap7sc7p5t_AO_$(flavor)VT_SS_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)VT_SS_nldm_220122.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(flavor)VT_SS_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)VT_SS_nldm_220123.lib \
  $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)VT_SS_nldm_211120.lib.gz) \
  $(foreach master,fakeram7_256x32 fakeram_256x64 fakeram7_64x256,$(ECO_LIB_DIR)/$(master).lib)
ECO_LEFS = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach master,fakeram7_256x32 fakeram_256x64 fakeram7_64x256,$(ECO_PLATFORM)/lef/$(master).lef)
ECO_CELL_GDS = $(foreach flavor,L R SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
ECO_BASE_FILES = $(foreach kind,odb def v spef,$(ECO_BASE)/final.$(kind))

# $(1): patched sources, $(2): ORFS work folder, $(3): extra settings
eco_orfs = TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/$(ECO_FLOW)/synth_config.mk WORK_HOME=$(CURDIR)/$(2) NUM_CORES=$(ECO_THREADS) \
  "DONT_USE_CELLS=$(ECO_DONT_USE)" ECO_SOURCE=$(CURDIR)/$(1) $(3)
ECO_RESULTS = results/asap7/rxe_engine/base

.PHONY: eco1-engine eco1-engine-views eco1-engine-checks
.PRECIOUS: $(ECO1_OUT)/synth.v $(ECO1_OUT)/structure.v $(ECO1_OUT)/patch.txt $(ECO1_OUT)/patched/final.odb \
  $(ECO1_OUT)/final.odb
eco1-engine: $(ECO1_OUT)/final.gds eco1-engine-views eco1-engine-checks
eco1-engine-views: $(ECO1_OUT)/views/rxe_engine.lef
eco1-engine-checks: $(ECO1_OUT)/reports/round_check.txt $(ECO1_OUT)/reports/cells.txt \
  $(ECO1_OUT)/reports/counter_slack.txt $(ECO1_SIGNOFF_OUT)/pass

# Synthesis of the revision, with the engine's settings; files.synth of its sign-off
$(ECO1_OUT)/synth.v: $(ECO1_SOURCE)/ready $(ECO_FLOW)/synth_config.mk flow/engine/config.mk
	@mkdir -p $(@D)/logs
	$(call eco_orfs,$(ECO1_SOURCE),$(@D)/orfs,clean_synth) > $(@D)/logs/synth.log 2>&1
	$(call eco_orfs,$(ECO1_SOURCE),$(@D)/orfs,synth) >> $(@D)/logs/synth.log 2>&1
	cp $(@D)/orfs/$(ECO_RESULTS)/1_2_yosys.v $@

# The same synthesis stopped before ABC, for the transplant
$(ECO1_OUT)/structure.v: $(ECO1_OUT)/synth.v $(ECO_FLOW)/synth_structure.tcl
	rm -rf $(@D)/structure
	mkdir -p $(@D)/structure/$(ECO_RESULTS)
	cp $(@D)/orfs/$(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil $(@D)/orfs/$(ECO_RESULTS)/clock_period.txt \
	  $(@D)/structure/$(ECO_RESULTS)/
	$(call eco_orfs,$(ECO1_SOURCE),$(@D)/structure,SYNTH_SCRIPT=$(CURDIR)/$(ECO_FLOW)/synth_structure.tcl do-yosys) \
	  > $(@D)/logs/structure.log 2>&1
	cp $(@D)/structure/$(ECO_RESULTS)/1_2_yosys.v $@

# Functional patch against the base
$(ECO1_OUT)/patch.txt: $(ECO1_OUT)/structure.v $(ECO_FLOW)/transplant.py $(ECO_BASE_FILES)
	python3 $(ECO_FLOW)/transplant.py --routed $(ECO_BASE)/final.v --placement $(ECO_BASE)/final.def \
	  --synth $< --liberty $(ECO_LIBERTY) --prefix eco1_ --hold scan_en=0 --ignore-ports 'scan_out*' \
	  --dont-use $(foreach pattern,$(ECO_DONT_USE),'$(pattern)') --abc-script $(FLOW_HOME)/scripts/abc_speed.script \
	  --patch $@ --report $(@D)/transplant.txt

# Route round with the patch, then a round of timing repair on its extracted wires
ECO_ROUND_SCRIPTS = $(addprefix $(ECO_FLOW)/,route_round.tcl route_pass.tcl hold_wires.tcl clear_sites.tcl \
  round_finish.tcl level.tcl)

$(ECO1_OUT)/patched/final.odb: $(ECO1_OUT)/patch.txt $(ECO_BASE_FILES) $(ECO_ROUND_SCRIPTS) $(ECO_FLOW)/transplant.tcl
	@mkdir -p $(@D)/logs
	ECO_INPUT=$(ECO_BASE)/final.odb ECO_SPEF=$(ECO_BASE)/final.spef ECO_EDITS=$(ECO_FLOW)/transplant.tcl \
	  ECO_PATCH=$< ECO_OUTPUT=$(@D) ECO_THREADS=$(ECO_THREADS) $(ECO_OPENROAD) $(ECO_FLOW)/route_round.tcl \
	  > $(@D)/logs/round.log 2>&1

# The sign-off's routing check then reads the database, and a last round reroutes the nets of any marker it finds
ECO_MEND = $(ECO_FLOW)/mend_round.sh $(ECO_FLOW)/mend_edits.tcl

$(ECO1_OUT)/final.odb: $(ECO1_OUT)/patched/final.odb $(ECO_ROUND_SCRIPTS) $(ECO_FLOW)/timing_fix.tcl $(ECO_MEND)
	@mkdir -p $(@D)/logs
	ECO_INPUT=$< ECO_SPEF=$(<D)/final.spef ECO_EDITS=$(ECO_FLOW)/timing_fix.tcl ECO_PATCH_CELLS='eco1_*' ECO_OUTPUT=$(@D) \
	  ECO_THREADS=$(ECO_THREADS) $(ECO_OPENROAD) $(ECO_FLOW)/route_round.tcl > $(@D)/logs/round.log 2>&1
	ECO_THREADS=$(ECO_THREADS) bash $(ECO_FLOW)/mend_round.sh signoff/rxe_engine_eco1.toml $(@D) \
	  -D eco_build=$(@D) -D eco_base=$(ECO_BASE) || { rm -f $@; exit 1; }

# The rounds' markers, the wires of every other net against the base, and the routed netlist against the revision's
# synthesis
ECO1_ROUNDS = $(ECO1_OUT)/patched/reports $(ECO1_OUT)/reports $(ECO1_OUT)/mend/reports

$(ECO1_OUT)/reports/round_check.txt: $(ECO1_OUT)/final.odb $(ECO1_OUT)/synth.v $(ECO_FLOW)/compare_wires.py \
    $(ECO_FLOW)/transplant.py
	rm -f $@
	@for rounds in $(ECO1_ROUNDS); do if grep -q "violation type" $$rounds/route_drc.rpt; then \
	  echo "eco1: a route round left markers, see $$rounds/route_drc.rpt"; exit 1; fi; done
	cat $(addsuffix /rerouted.txt,$(ECO1_ROUNDS)) | sort -u > $(@D)/rerouted_all.txt
	cat $(addsuffix /changed_nets.txt,$(ECO1_ROUNDS)) | sort -u > $(@D)/changed_all.txt
	python3 $(ECO_FLOW)/compare_wires.py $(ECO_BASE)/final.def $(ECO1_OUT)/final.def --rerouted $(@D)/rerouted_all.txt \
	  --changed $(@D)/changed_all.txt --report $(@D)/wires.txt
	python3 $(ECO_FLOW)/transplant.py --check --routed $(ECO1_OUT)/final.v --synth $(ECO1_OUT)/synth.v \
	  --liberty $(ECO_LIBERTY) --hold scan_en=0 --ignore-ports 'scan_out*' --prefix eco1_ --report $(@D)/check.txt
	cat $(@D)/wires.txt $(@D)/check.txt > $@

# GDS, streamed beside the DEF so that the generated layer file finds its LEFs
$(ECO1_OUT)/final.gds: $(ECO1_OUT)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rxe_engine -rd in_def=$(@D)/final.def \
	  -rd in_files="$(ECO_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/gds.log 2>&1

# Views of the revised engine for the cluster, each corner in a session of its own
$(ECO1_OUT)/views/rxe_engine.lef: $(ECO1_OUT)/final.odb flow/engine/views.tcl flow/scripts/view_tables.tcl
	$(foreach corner,FF TT SS,ENGINE_BUILD=$(ECO1_OUT) ENGINE_VIEW_STAGE=final ENGINE_CORNER=$(corner) \
	  $(ECO_OPENROAD) flow/engine/views.tcl > $(ECO1_OUT)/logs/views_$(corner).log 2>&1 &&) true
	cat $(@D)/rxe_engine_latency_*.txt > $(@D)/rxe_engine_latency.txt

$(foreach corner,SS TT FF,$(ECO1_OUT)/views/rxe_engine_$(corner).lib): $(ECO1_OUT)/views/rxe_engine.lef
	@test -f $@ || { echo "eco1: the views wrote no $@"; exit 1; }

# Cells added or moved by the revision, against the specification's reserve
$(ECO1_OUT)/reports/cells.txt: $(ECO1_OUT)/final.odb checks/eco_cells.py
	python3 checks/eco_cells.py $(ECO_BASE)/final.def $(ECO1_OUT)/final.def --level engine --report $@.new
	mv $@.new $@

# Counter paths of the tail loop at SS, base and revision
$(ECO1_OUT)/reports/counter_slack.txt: $(ECO1_OUT)/final.odb $(ECO_FLOW)/counter_slack.tcl
	rm -f $@.new
	ECO_SLACK_LABEL=base ECO_SLACK_ODB=$(ECO_BASE)/final.odb ECO_SLACK_SPEF=$(ECO_BASE)/final.spef \
	  ECO_SLACK_REPORT=$@.new $(ECO_OPENROAD) $(ECO_FLOW)/counter_slack.tcl > $(ECO1_OUT)/logs/counter_slack.log 2>&1
	ECO_SLACK_LABEL=eco1 ECO_SLACK_ODB=$(ECO1_OUT)/final.odb ECO_SLACK_SPEF=$(ECO1_OUT)/final.spef \
	  ECO_SLACK_REPORT=$@.new $(ECO_OPENROAD) $(ECO_FLOW)/counter_slack.tcl >> $(ECO1_OUT)/logs/counter_slack.log 2>&1
	mv $@.new $@

# Sign-off's equivalence with the revision's synthesis and the frozen items against the base
$(ECO1_SIGNOFF_OUT)/pass: $(ECO1_OUT)/final.odb $(ECO1_OUT)/final.gds signoff/rxe_engine_eco1.toml \
    signoff/rxe_engine_eco1.layout.toml
	rm -f $@
	signoff run signoff/rxe_engine_eco1.toml -j $(ECO_THREADS) --only equiv,frozen --out $(ECO1_SIGNOFF_OUT) \
	  -D eco_build=$(ECO1_OUT) -D eco_base=$(ECO_BASE)
	touch $@

# The cluster's stream with a revised engine: the top is unchanged by ECO 1, so its final DEF is streamed with the
# engine left empty and the revision's engine GDS is merged in. The layer file names its LEFs from the DEF's folder.
ECO_CLUSTER_BASE ?= build/rxe_cluster
# The top's cells are LVT, apart from the clock trunk's SLVT cells
ECO_CLUSTER_LEFS = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ECO_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ECO_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ECO_BASE)/views/rxe_engine.lef
ECO_CLUSTER_CELL_GDS = $(ECO_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ECO_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: eco1-cluster-gds
eco1-cluster-gds: $(ECO1_OUT)/rxe_cluster.gds $(ECO1_OUT)/rxe_cluster.odb

# The revision's own copy of the top's database, which its sign-off reads against the base's as frozen
$(ECO1_OUT)/rxe_cluster.odb: $(ECO_CLUSTER_BASE)/final.odb
	cp $< $@

$(ECO1_OUT)/rxe_cluster.gds: $(ECO1_OUT)/final.gds $(ECO_CLUSTER_BASE)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/rxe_cluster.lyt --lef-files $(ECO_CLUSTER_LEFS) --reference-dir $(ECO_CLUSTER_BASE)
	GDS_ALLOW_EMPTY='fakeram.*|rxe_engine' klayout -zz -rd design_name=rxe_cluster \
	  -rd in_def=$(ECO_CLUSTER_BASE)/final.def -rd in_files="$(ECO_CLUSTER_CELL_GDS)" \
	  -rd seal_file= -rd out_file=$(@D)/rxe_cluster_top.gds \
	  -rd tech_file=$(@D)/rxe_cluster.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/cluster_gds.log 2>&1
	klayout -zz -rd top=$(@D)/rxe_cluster_top.gds -rd engine=$(ECO1_OUT)/final.gds -rd cell=rxe_engine -rd out=$@ \
	  -r flow/cluster/merge_engine_gds.py >> $(@D)/logs/cluster_gds.log 2>&1
	rm -f $(@D)/rxe_cluster_top.gds

# Change order 2 on the routed top
# The top is patched in place on a routed cluster (ECO_CLUSTER_BASE). The engine of revision 2 is revision 1's, so
# its views and GDS come from ECO1_OUT. The patched sources come from eco/eco.mk (build/eco2/src).
ECO2_OUT ?= $(ECO_BUILD)/eco2
ECO2_SIGNOFF_OUT ?= build/signoff/$(notdir $(ECO2_OUT))_layout
ECO2_SOURCE := build/eco2/src
ECO2_ENGINE_VIEWS ?= $(ECO1_OUT)/views
ECO2_ENGINE_GDS ?= $(ECO1_OUT)/final.gds
ECO2_RTL = $(ECO2_SOURCE)/rtl/rxe_pkg.sv $(filter-out %/rxe_sram_256x32.sv %/rxe_sram_256x64.sv %/rxe_sram_64x256.sv,\
  $(sort $(wildcard $(ECO2_SOURCE)/rtl/lib/*.sv))) $(sort $(wildcard $(ECO2_SOURCE)/rtl/cluster/*.sv))
ECO_CLUSTER_BASE_FILES = $(foreach kind,odb def v spef,$(ECO_CLUSTER_BASE)/final.$(kind))
ECO2_ENGINE_FILES = $(addprefix $(ECO2_ENGINE_VIEWS)/rxe_engine,.lef _SS.lib _FF.lib) $(ECO2_ENGINE_GDS)
ECO_CLUSTER_RESULTS = results/asap7/rxe_cluster/base

# Inputs from other flows, by content
# The routed cluster and the revision's engine are order-only prerequisites: built when they are missing, as in an
# empty build folder, while their dates never set off a stage here (as plain prerequisites they once set off the
# engine's own final stage). Each stamp is rewritten only when a checksum changes.
.PHONY: eco2-inputs-force
eco2-inputs-force:

$(ECO2_OUT)/inputs/base: | $(ECO_CLUSTER_BASE_FILES)
$(ECO2_OUT)/inputs/engine: | $(ECO2_ENGINE_FILES)
$(ECO2_OUT)/inputs/base $(ECO2_OUT)/inputs/engine: $(ECO2_OUT)/inputs/%: eco2-inputs-force
	@mkdir -p $(@D)
	@sha256sum $(if $(filter base,$*),$(ECO_CLUSTER_BASE_FILES),$(ECO2_ENGINE_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: $* changed"; fi

# $(1): ORFS work folder, $(2): extra settings. The cluster's own configuration, run from the project root as the
# cluster flow runs it, with the patched top and the revision's engine views.
eco_cluster_orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CLUSTER_FLOW)/config.mk WORK_HOME=$(1) NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS='$(CLUSTER_DONT_USE)' CLUSTER_RTL='$(ECO2_RTL)' ENGINE_LEF=$(ECO2_ENGINE_VIEWS)/rxe_engine.lef \
  ENGINE_LIB_SLOW=$(ECO2_ENGINE_VIEWS)/rxe_engine_SS.lib $(2)

.PRECIOUS: $(ECO2_OUT)/rxe_cluster_synth.v $(ECO2_OUT)/structure.v $(ECO2_OUT)/patch.txt \
  $(ECO2_OUT)/patched/final.odb $(ECO2_OUT)/final.odb

# Synthesis of the revised top with the cluster's settings; files.synth of its sign-off
$(ECO2_OUT)/rxe_cluster_synth.v: $(ECO2_SOURCE)/ready $(CLUSTER_FLOW)/config.mk $(ECO2_OUT)/inputs/engine
	@mkdir -p $(@D)/logs
	$(call eco_cluster_orfs,$(@D)/orfs,clean_synth) > $(@D)/logs/synth.log 2>&1
	$(call eco_cluster_orfs,$(@D)/orfs,do-yosys-canonicalize do-yosys) >> $(@D)/logs/synth.log 2>&1
	cp $(@D)/orfs/$(ECO_CLUSTER_RESULTS)/1_2_yosys.v $@

# The same synthesis stopped before ABC, for the transplant
$(ECO2_OUT)/structure.v: $(ECO2_OUT)/rxe_cluster_synth.v $(ECO_FLOW)/synth_structure.tcl
	rm -rf $(@D)/structure
	mkdir -p $(@D)/structure/$(ECO_CLUSTER_RESULTS)
	cp $(@D)/orfs/$(ECO_CLUSTER_RESULTS)/1_1_yosys_canonicalize.rtlil $(@D)/orfs/$(ECO_CLUSTER_RESULTS)/clock_period.txt \
	  $(@D)/structure/$(ECO_CLUSTER_RESULTS)/
	$(call eco_cluster_orfs,$(@D)/structure,SYNTH_SCRIPT=$(CURDIR)/$(ECO_FLOW)/synth_structure.tcl do-yosys) \
	  > $(@D)/logs/structure.log 2>&1
	cp $(@D)/structure/$(ECO_CLUSTER_RESULTS)/1_2_yosys.v $@

# Functional patch against the routed top
# The top's fan-in cones are too wide to copy at each changed register, so the nets that carry the change are
# chosen first (--cut-search) and patched at their drivers. Each is driven by a copy of its old cone on the urgent
# requests, multiplexed with its old driver (--cut-patch rebuild). On an earlier routed cluster the first round read
# -422 ps of setup with small functions of the old grant, -312 ps with copies of the new cones and -179 ps so. The
# urgent flags are placed by the grant logic that they feed, since the occupancy copies that feed them lie along the
# whole spine.
# A mapped inverter of a routed net reads that net's routed complement instead.
# Mapped as one, the copy, the select and the multiplexer came out four to five levels deep on the old grant roots,
# with the select derived through an old inverter and an AO32x1 on the 120 um grant net. Each cut is therefore
# joined to its copy by one AO21x2 (AO22x2 where the copy does not imply the select) at its old driver, or in front
# of the changed input of an old AND driver, which then keeps driving the routed net. The select (no urgent request)
# is built from the slice and urgent registers' outputs alone and mapped apart for its fanout, and the copies are
# mapped for the small load of one multiplexer input. The urgent flags' data logic stands by the occupancy copies,
# far from the flags, so it is mapped apart for 10 fF. The SLVT buffer library gives the views of the clock trunk's
# cells, and the mapper leaves SLVT out.
ECO2_LIBERTY = $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz,\
  $(ECO_LIB_DIR)/asap7sc7p5t_$(group)) $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(ECO2_ENGINE_VIEWS)/rxe_engine_SS.lib
ECO2_TRANSPLANT = --top rxe_cluster --liberty $(ECO2_LIBERTY) --prefix eco2_ --hold scan_en=0 --ignore-ports 'scan_out*'

$(ECO2_OUT)/patch.txt: $(ECO2_OUT)/structure.v $(ECO_FLOW)/transplant.py $(ECO2_OUT)/inputs/base
	python3 $(ECO_FLOW)/transplant.py $(ECO2_TRANSPLANT) --cut-search --cut-patch rebuild --register-place loads \
	  --reuse-complements --output-load 4 --cut-mux AO21x2_ASAP7_75t_L AO22x2_ASAP7_75t_L --select-load 12 \
	  --register-load 10 \
	  --routed $(ECO_CLUSTER_BASE)/final.v \
	  --placement $(ECO_CLUSTER_BASE)/final.def --synth $< \
	  --dont-use $(foreach pattern,$(CLUSTER_DONT_USE) *_ASAP7_75t_SL,'$(pattern)') --abc-script $(FLOW_HOME)/scripts/abc_speed.script \
	  --patch $@ --report $(@D)/transplant.txt

# Route round with the patch, then a round of timing repair, in the cluster's own sessions
# Changed nets are routed inside guides along their old wires, as in the cluster's closure rounds. Nets over the new
# cells were once routed afresh with them (ECO2_CLEAR_MARGIN 0.2 um), which let clock nets go and brought spine nets
# back up to 2.3 times as long, so no margin is cleared unless one is given. ECO2_ROUND_FLOW names the folder of the
# round scripts, so that a changed copy of them can be tried on this revision alone.
ECO2_CLEAR_MARGIN ?=
ECO2_GUIDE_REACH ?= 20
ECO2_ROUTE_ITERATIONS ?= 20
ECO2_ROUND_FLOW ?= $(ECO_FLOW)
ECO2_ROUND_ENV = ECO_LEVEL=cluster CLUSTER_BUILD=$(ECO2_OUT) CLUSTER_SDC='$(CLUSTER_SDC)' \
  CLUSTER_DONT_USE='$(CLUSTER_DONT_USE)' ENGINE_LIB_SLOW=$(ECO2_ENGINE_VIEWS)/rxe_engine_SS.lib \
  ENGINE_LIB_FAST=$(ECO2_ENGINE_VIEWS)/rxe_engine_FF.lib ENGINE_LATENCY=$(ECO2_ENGINE_VIEWS)/rxe_engine_latency.txt \
  ECO_THREADS=$(ECO2_THREADS) ECO_CLEAR_MARGIN=$(ECO2_CLEAR_MARGIN) ECO_GUIDE_REACH=$(ECO2_GUIDE_REACH) \
  ECO_ROUTE_ITERATIONS=$(ECO2_ROUTE_ITERATIONS)

$(ECO2_OUT)/patched/final.odb: $(ECO2_OUT)/patch.txt $(ECO2_OUT)/inputs/base $(ECO_ROUND_SCRIPTS) \
    $(ECO_FLOW)/transplant.tcl
	@mkdir -p $(@D)/logs
	$(ECO2_ROUND_ENV) ECO_INPUT=$(ECO_CLUSTER_BASE)/final.odb ECO_SPEF=$(ECO_CLUSTER_BASE)/final.spef \
	  ECO_EDITS=$(ECO_FLOW)/transplant.tcl ECO_PATCH=$< ECO_OUTPUT=$(@D) \
	  $(ECO2_OPENROAD) $(ECO2_ROUND_FLOW)/route_round.tcl > $(@D)/logs/round.log 2>&1

# The timing round may size every logic cell on the failing paths, not the patch's alone: the patch puts its delay
# on the grant nets, and the long wires of the data multiplexers behind them then set the slack. It works endpoint
# by endpoint (eco2_timing.tcl), since about a hundred endpoints fail together behind four grant roots, and resizes
# at most ECO2_SIZE_LIMIT cells in ECO2_SIZE_MINUTES. The patch takes about 105 of the top's reserve of 400 changed
# cells, and the repeaters and hold cells come on top.
# Two-pin nets on failing paths with more than ECO2_REPEATER_PS of extracted wire delay get a repeater halfway.
ECO2_SIZE_LIMIT ?= 150
ECO2_SIZE_MINUTES ?= 25
ECO2_REPEATER_PS ?= 60

# Nets that a marker of the functional round names are routed again in this round. The sign-off's routing check then
# reads the round's database, and the mend round routes again the nets of any marker that it finds: the release run of
# commit b6d67fd left three M2 shorts (net5563 and net5564 with net6274) that the round's own router had not flagged.
$(ECO2_OUT)/final.odb: $(ECO2_OUT)/patched/final.odb $(ECO_ROUND_SCRIPTS) $(ECO_FLOW)/timing_fix.tcl \
    $(ECO_FLOW)/eco2_timing.tcl $(ECO_MEND)
	@mkdir -p $(@D)/logs
	grep -o 'net:[^ ]*' $(<D)/reports/route_drc.rpt | sed 's/^net://' | grep -v -x -e VDD -e VSS | sort -u \
	  > $(@D)/marker_nets.txt
	$(ECO2_ROUND_ENV) ECO_INPUT=$< ECO_SPEF=$(<D)/final.spef ECO_EDITS=$(ECO_FLOW)/eco2_timing.tcl \
	  ECO_PATCH_CELLS='*' ECO_SIZE_LIMIT=$(ECO2_SIZE_LIMIT) ECO_SIZE_MINUTES=$(ECO2_SIZE_MINUTES) \
	  ECO_REPEATER_PS=$(ECO2_REPEATER_PS) ECO_REROUTE=$(@D)/marker_nets.txt ECO_OUTPUT=$(@D) \
	  $(ECO2_OPENROAD) $(ECO2_ROUND_FLOW)/route_round.tcl > $(@D)/logs/round.log 2>&1
	$(ECO2_ROUND_ENV) bash $(ECO_FLOW)/mend_round.sh signoff/rxe_cluster_eco2.toml $(@D) \
	  -D eco_build=$(@D) -D eco_base=$(ECO_CLUSTER_BASE) -D eco_odb=final || { rm -f $@; exit 1; }

# The revision's database under the name that its sign-off reads
$(ECO2_OUT)/rxe_cluster.odb: $(ECO2_OUT)/final.odb
	cp $< $@

# Markers, held wires and the routed netlist against the revision's synthesis
# The timing round routes again every net that a marker of the functional round names, so its markers are the
# revision's. A marker that the timing round leaves goes to the mend round with those of the sign-off's routing check:
# final.odb exists only when that check passes after the mend, and the mend round's own router must leave none. In the
# layout run of ca4b0b8 the timing round kept one marker after four passes.
ECO2_ROUNDS = $(ECO2_OUT)/patched/reports $(ECO2_OUT)/reports $(ECO2_OUT)/mend/reports

$(ECO2_OUT)/reports/round_check.txt: $(ECO2_OUT)/final.odb $(ECO2_OUT)/rxe_cluster_synth.v $(ECO_FLOW)/compare_wires.py \
    $(ECO_FLOW)/transplant.py
	rm -f $@
	@test -f $(ECO2_OUT)/reports/route_drc.rpt -a -f $(ECO2_OUT)/mend/reports/route_drc.rpt || \
	  { echo "eco2: no router report of the timing round or of the mend round"; exit 1; }
	@if grep -q "violation type" $(ECO2_OUT)/mend/reports/route_drc.rpt; then \
	  echo "eco2: the mend round left markers, see $(ECO2_OUT)/mend/reports/route_drc.rpt"; exit 1; fi
	@if grep -q "violation type" $(ECO2_OUT)/reports/route_drc.rpt; then \
	  echo "eco2: the timing round's markers ($(ECO2_OUT)/reports/route_drc.rpt) went to the mend round, whose routing check passed"; fi
	cat $(addsuffix /rerouted.txt,$(ECO2_ROUNDS)) | sort -u > $(@D)/rerouted_all.txt
	cat $(addsuffix /changed_nets.txt,$(ECO2_ROUNDS)) | sort -u > $(@D)/changed_all.txt
	python3 $(ECO_FLOW)/compare_wires.py $(ECO_CLUSTER_BASE)/final.def $(ECO2_OUT)/final.def \
	  --rerouted $(@D)/rerouted_all.txt --changed $(@D)/changed_all.txt --report $(@D)/wires.txt
	python3 $(ECO_FLOW)/transplant.py $(ECO2_TRANSPLANT) --check --routed $(ECO2_OUT)/final.v \
	  --synth $(ECO2_OUT)/rxe_cluster_synth.v --report $(@D)/check.txt
	cat $(@D)/wires.txt $(@D)/check.txt > $@

# The top's stream with the engine left empty, and the revision's engine merged in
ECO2_CLUSTER_LEFS = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ECO_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ECO_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ECO2_ENGINE_VIEWS)/rxe_engine.lef

$(ECO2_OUT)/rxe_cluster.gds: $(ECO2_OUT)/final.odb $(ECO2_OUT)/inputs/engine
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/rxe_cluster.lyt --lef-files $(ECO2_CLUSTER_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fakeram.*|rxe_engine' klayout -zz -rd design_name=rxe_cluster -rd in_def=$(@D)/final.def \
	  -rd in_files="$(ECO_CLUSTER_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(@D)/rxe_cluster_top.gds -rd tech_file=$(@D)/rxe_cluster.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/gds.log 2>&1
	klayout -zz -rd top=$(@D)/rxe_cluster_top.gds -rd engine=$(ECO2_ENGINE_GDS) -rd cell=rxe_engine -rd out=$@ \
	  -r $(CLUSTER_FLOW)/merge_engine_gds.py >> $(@D)/logs/gds.log 2>&1
	rm -f $(@D)/rxe_cluster_top.gds

# Cells added or moved by the revision, against the specification's reserve at the top
$(ECO2_OUT)/reports/cells.txt: $(ECO2_OUT)/final.odb checks/eco_cells.py
	python3 checks/eco_cells.py $(ECO_CLUSTER_BASE)/final.def $(ECO2_OUT)/final.def --level top --report $@.new
	mv $@.new $@

# Arbiter paths at SS, base and revision, each with its own engine views
ECO2_BASE_ENGINE_VIEWS ?= $(ECO_BASE)/views

$(ECO2_OUT)/reports/arbiter_slack.txt: $(ECO2_OUT)/final.odb $(ECO_FLOW)/arbiter_slack.tcl $(ECO_FLOW)/level.tcl
	rm -f $@.new
	$(ECO2_ROUND_ENV) ENGINE_LIB_SLOW=$(ECO2_BASE_ENGINE_VIEWS)/rxe_engine_SS.lib \
	  ENGINE_LIB_FAST=$(ECO2_BASE_ENGINE_VIEWS)/rxe_engine_FF.lib \
	  ENGINE_LATENCY=$(ECO2_BASE_ENGINE_VIEWS)/rxe_engine_latency.txt ECO_SLACK_LABEL=base \
	  ECO_SLACK_ODB=$(ECO_CLUSTER_BASE)/final.odb ECO_SLACK_SPEF=$(ECO_CLUSTER_BASE)/final.spef ECO_SLACK_REPORT=$@.new \
	  $(ECO_OPENROAD) $(ECO_FLOW)/arbiter_slack.tcl > $(ECO2_OUT)/logs/arbiter_slack.log 2>&1
	$(ECO2_ROUND_ENV) ECO_SLACK_LABEL=eco2 ECO_SLACK_ODB=$(ECO2_OUT)/final.odb ECO_SLACK_SPEF=$(ECO2_OUT)/final.spef \
	  ECO_SLACK_REPORT=$@.new $(ECO_OPENROAD) $(ECO_FLOW)/arbiter_slack.tcl >> $(ECO2_OUT)/logs/arbiter_slack.log 2>&1
	mv $@.new $@

# Sign-off's equivalence with the revised top's synthesis and the frozen items against the base
$(ECO2_SIGNOFF_OUT)/pass: $(ECO2_OUT)/rxe_cluster.odb $(ECO2_OUT)/rxe_cluster.gds $(ECO2_OUT)/rxe_cluster_synth.v \
    signoff/rxe_cluster_eco2.toml signoff/rxe_cluster_eco2.layout.toml
	rm -f $@
	signoff run signoff/rxe_cluster_eco2.toml -j $(ECO_THREADS) --only equiv,frozen --out $(ECO2_SIGNOFF_OUT) \
	  -D eco_build=$(ECO2_OUT) -D eco_base=$(ECO_CLUSTER_BASE) -D engine_views=$(ECO2_ENGINE_VIEWS) \
	  -D engine_gds=$(ECO2_ENGINE_GDS)
	touch $@

.PHONY: eco2-cluster eco2-cluster-checks
eco2-cluster: $(ECO2_OUT)/rxe_cluster.gds eco2-cluster-checks
eco2-cluster-checks: $(ECO2_OUT)/reports/round_check.txt $(ECO2_OUT)/reports/cells.txt \
  $(ECO2_OUT)/reports/arbiter_slack.txt $(ECO2_SIGNOFF_OUT)/pass
