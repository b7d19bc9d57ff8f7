# unit benches of the partition, the top and the link engines, from random initial values
BUILD ?= build
THREADS ?= 4
UNIT_SEED ?= 1

# every group runs even when an earlier one fails, and the target fails if any did
.PHONY: ci-units
ci-units:
	@status=0; \
	for group in port top link; do \
	  echo "$$group units, seed $(UNIT_SEED)"; \
	  THREADS=$(THREADS) SEED=$(UNIT_SEED) OUT_DIR=$(BUILD)/$$group/unit \
	    timeout 1800 tb/unit/run_$${group}_units.sh || status=1; \
	done; \
	exit $$status
