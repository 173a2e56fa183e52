# Linhares-RXE: sources to placed databases at both levels, test cases and the checks that CI runs

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/engine/engine.mk
include flow/cluster/cluster.mk
include flow/cluster/bumps.mk
include checks/checks.mk
include checks/feed_drop.mk
include checks/sim.mk
include eco/eco.mk
include flow/eco/eco_flow.mk
include flow/handoff/handoff.mk

.PHONY: all test cases bench early check-floorplan signoff

all: handoff

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

# Testbench and mutants of both levels
bench:
	signoff run signoff/rxe_cluster.toml --only lock,design,bench,mutants --out build/signoff/ci/rxe_cluster
	signoff run signoff/rxe_engine.toml --only lock,design,bench,mutants --out build/signoff/ci/rxe_engine

# Constraints and taps of both levels before routing
early: engine-place cluster-place
	signoff run signoff/rxe_engine.toml --early $(ENGINE_BUILD)/placed.odb --out build/signoff/early/rxe_engine
	signoff run signoff/rxe_cluster.toml --early $(CLUSTER_BUILD)/3_place.odb --out build/signoff/early/rxe_cluster

check-floorplan: engine-place cluster-place
	python3 tests/floorplan_check.py

# The checks of every landing
test:
	bash tests/ci.sh

# Every level to GDS, then the sign-off command at both levels and the project's own checks. It takes hours, so it
# stays out of the landing checks. Change order 1's sign-off at the top reads the revision's own copy of the top's
# database (eco1-cluster-gds), which no hand-off view needs.
signoff: handoff eco1-cluster-gds
	bash checks/signoff.sh
