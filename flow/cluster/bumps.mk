# Bump feed points of the cluster's drop run, written into its sign-off configuration

BUMPS_TOML := signoff/rxe_cluster.bumps.toml

.PHONY: cluster-bumps cluster-bumps-check
cluster-bumps:
	python3 flow/cluster/bumps.py --out $(BUMPS_TOML)

cluster-bumps-check:
	python3 flow/cluster/bumps.py --out $(BUMPS_TOML) --check
