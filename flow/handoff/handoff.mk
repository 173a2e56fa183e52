# Hand-off views for chip integration: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and the pin order and
# budgets of each engine, for the base and each revision. Every file is copied or written again on each call, since
# the steps take seconds.

HANDOFF := build/handoff
HANDOFF_MODES := func capture shift

# Sources of each revision
# Change order 1 changes the engine only, so its cluster keeps the base top's database and carries the revised
# engine. Change order 2 changes the top only, on top of change order 1's engine.
HANDOFF_ENGINE_base := $(ENGINE_BUILD)
HANDOFF_ENGINE_eco1 := $(ECO1_OUT)
HANDOFF_ENGINE_eco2 := $(ECO1_OUT)

HANDOFF_CLUSTER_base := $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/final.spef \
  $(CLUSTER_BUILD)/final.gds
HANDOFF_CLUSTER_eco1 := $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/final.spef \
  $(ECO1_OUT)/rxe_cluster.gds
HANDOFF_CLUSTER_eco2 := $(ECO2_OUT)/rxe_cluster.odb $(ECO2_OUT)/final.v $(ECO2_OUT)/final.spef \
  $(ECO2_OUT)/rxe_cluster.gds

.PHONY: handoff
handoff: handoff-base handoff-eco1 handoff-eco2

# $(1): revision. The engine's files are those of its build folder, the cluster's odb, netlist, SPEF and GDS in
# that order.
define handoff_revision
.PHONY: handoff-$(1) handoff-$(1)-engine handoff-$(1)-cluster
handoff-$(1): handoff-$(1)-engine handoff-$(1)-cluster

handoff-$(1)-engine: $(HANDOFF_ENGINE_$(1))/final.odb $(HANDOFF_ENGINE_$(1))/final.gds \
    $(HANDOFF_ENGINE_$(1))/views/rxe_engine.lef
	@mkdir -p $(HANDOFF)/$(1)/rxe_engine $(HANDOFF)/$(1)/logs
	cp $(HANDOFF_ENGINE_$(1))/final.gds $(HANDOFF)/$(1)/rxe_engine/rxe_engine.gds
	cp $(HANDOFF_ENGINE_$(1))/final.v $(HANDOFF)/$(1)/rxe_engine/rxe_engine.v
	cp $(HANDOFF_ENGINE_$(1))/final.spef $(HANDOFF)/$(1)/rxe_engine/rxe_engine.spef
	cp $(HANDOFF_ENGINE_$(1))/views/rxe_engine.lef $(HANDOFF_ENGINE_$(1))/views/rxe_engine_*.lib \
	  $(HANDOFF)/$(1)/rxe_engine/
	$(foreach mode,$(HANDOFF_MODES),ENGINE_BUILD=$(HANDOFF_ENGINE_$(1)) HANDOFF_MODE=$(mode) \
	  HANDOFF_OUT=$(HANDOFF)/$(1)/rxe_engine/rxe_engine_$(mode).sdc \
	  openroad -no_init -threads 4 -exit flow/handoff/engine_sdc.tcl > $(HANDOFF)/$(1)/logs/engine_sdc_$(mode).log 2>&1 &&) true

handoff-$(1)-cluster: handoff-$(1)-engine $(word 1,$(HANDOFF_CLUSTER_$(1))) $(word 4,$(HANDOFF_CLUSTER_$(1)))
	@mkdir -p $(HANDOFF)/$(1)/rxe_cluster $(HANDOFF)/$(1)/logs
	cp $(word 2,$(HANDOFF_CLUSTER_$(1))) $(HANDOFF)/$(1)/rxe_cluster/rxe_cluster.v
	cp $(word 3,$(HANDOFF_CLUSTER_$(1))) $(HANDOFF)/$(1)/rxe_cluster/rxe_cluster.spef
	cp $(word 4,$(HANDOFF_CLUSTER_$(1))) $(HANDOFF)/$(1)/rxe_cluster/rxe_cluster.gds
	$(foreach corner,SS TT FF,HANDOFF_CORNER=$(corner) HANDOFF_OUT=$(HANDOFF)/$(1)/rxe_cluster \
	  $(call handoff_cluster_env,$(1)) openroad -no_init -threads $(CLUSTER_THREADS) -exit \
	  flow/handoff/cluster_views.tcl > $(HANDOFF)/$(1)/logs/cluster_views_$(corner).log 2>&1 &&) true
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_MODE=$(mode) HANDOFF_OUT=$(HANDOFF)/$(1)/rxe_cluster/rxe_cluster_$(mode).sdc \
	  $(call handoff_cluster_env,$(1)) openroad -no_init -threads $(CLUSTER_THREADS) -exit \
	  flow/handoff/cluster_sdc.tcl > $(HANDOFF)/$(1)/logs/cluster_sdc_$(mode).log 2>&1 &&) true
	HANDOFF_OUT=$(HANDOFF)/$(1)/engine_pins.raw.csv CLUSTER_DB=$(word 1,$(HANDOFF_CLUSTER_$(1))) \
	  openroad -no_init -exit flow/handoff/engine_pins.tcl > $(HANDOFF)/$(1)/logs/engine_pins.log 2>&1
	python3 flow/handoff/engine_budgets.py --pins $(HANDOFF)/$(1)/engine_pins.raw.csv \
	  --func-sdc $(HANDOFF)/$(1)/rxe_engine/rxe_engine_func.sdc \
	  --shift-sdc $(HANDOFF)/$(1)/rxe_engine/rxe_engine_shift.sdc \
	  --out $(HANDOFF)/$(1)/rxe_cluster/engine_pins.csv
endef

handoff_cluster_env = CLUSTER_DB=$(word 1,$(HANDOFF_CLUSTER_$(1))) CLUSTER_SPEF=$(word 3,$(HANDOFF_CLUSTER_$(1))) \
  CLUSTER_SDC='$(CLUSTER_SDC)' ENGINE_VIEWS=$(HANDOFF_ENGINE_$(1))/views

$(foreach revision,base eco1 eco2,$(eval $(call handoff_revision,$(revision))))
