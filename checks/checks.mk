# The project's own checks on the final databases of both levels. They build nothing: each fails when a
# database, netlist or SPEF is missing. Every path can be set on make's command line.

CHECKS_BUILD ?= build/checks
CHECKS_JOBS ?= 4

CHECKS_ENGINE_NETLIST ?= build/rxe_engine/final.v
CHECKS_ENGINE_SPEF ?= build/rxe_engine/final.spef
CHECKS_ENGINE_ODB ?= build/rxe_engine/final.odb
CHECKS_ENGINE_SDC ?= constraints/rxe_engine.sdc constraints/rxe_engine_scan.sdc

CHECKS_CLUSTER_NETLIST ?= build/rxe_cluster/final.v
CHECKS_CLUSTER_SPEF ?= build/rxe_cluster/final.spef
CHECKS_CLUSTER_ODB ?= build/rxe_cluster/final.odb
CHECKS_CLUSTER_SDC ?= constraints/rxe_cluster.sdc constraints/rxe_cluster_scan.sdc

CHECKS_ARGS = --out $(CHECKS_BUILD) --jobs $(CHECKS_JOBS) \
  --engine-netlist $(CHECKS_ENGINE_NETLIST) --engine-spef $(CHECKS_ENGINE_SPEF) --engine-odb $(CHECKS_ENGINE_ODB) \
  --engine-sdc $(CHECKS_ENGINE_SDC) \
  --cluster-netlist $(CHECKS_CLUSTER_NETLIST) --cluster-spef $(CHECKS_CLUSTER_SPEF) \
  --cluster-odb $(CHECKS_CLUSTER_ODB) --cluster-sdc $(CHECKS_CLUSTER_SDC)

.PHONY: own-checks check-flat-timing check-insertion-delay check-slvt-share check-utilization-channels
.PHONY: check-clock-slew check-eco-reserve check-reset-cones

# Every check runs, even after one has failed, and the last line counts them
own-checks:
	python3 checks/own_checks.py all $(CHECKS_ARGS)

check-flat-timing:
	python3 checks/own_checks.py flat_timing $(CHECKS_ARGS)

check-insertion-delay:
	python3 checks/own_checks.py insertion_delay $(CHECKS_ARGS)

check-slvt-share:
	python3 checks/own_checks.py slvt_share $(CHECKS_ARGS)

check-utilization-channels:
	python3 checks/own_checks.py utilization_channels $(CHECKS_ARGS)

check-clock-slew:
	python3 checks/own_checks.py clock_slew $(CHECKS_ARGS)

check-eco-reserve:
	python3 checks/own_checks.py eco_reserve $(CHECKS_ARGS)

# On the RTL, so it needs no database. RESET_CONES_SOURCES names another source tree, such as a revision's copy.
RESET_CONES_SOURCES ?= .
check-reset-cones:
	cd $(RESET_CONES_SOURCES) && python3 $(CURDIR)/checks/reset_cones.py --out $(abspath $(CHECKS_BUILD))/reset_cones
