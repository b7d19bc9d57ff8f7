# the ECO's sources: the frozen rtl/, tb/ and tests/ with the patches of eco/ applied in name order
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC := $(BUILD)/eco/src
ECO_BASE_SRC := $(BUILD)/eco/base_src

# $(1) folder, $(2) patches
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb tests $(1)/
	for patch in $(2); do \
	  patch -s -d $(1) -p1 --no-backup-if-mismatch -r - < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
endef

.PHONY: eco-src eco-base-src
eco-src:
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

# the frozen RTL under the ECO's tests
eco-base-src:
	$(call eco_copy,$(ECO_BASE_SRC),$(filter-out eco/rtl.patch,$(ECO_PATCHES)))

# the system bench and the unit benches on the patched design
.PHONY: eco-bench eco-units
eco-bench: eco-src
	cd $(ECO_SRC) && OUT_DIR=$(abspath $(BUILD))/eco/bench THREADS=$(THREADS) START_SEEDS="$(CI_START_SEEDS)" \
	  tb/run_bench.sh

eco-units: eco-src
	@status=0; \
	for group in port top link; do \
	  echo "$$group units, seed $(UNIT_SEED)"; \
	  (cd $(ECO_SRC) && THREADS=$(THREADS) SEED=$(UNIT_SEED) OUT_DIR=$(abspath $(BUILD))/eco/$$group/unit \
	    timeout 1800 tb/unit/run_$${group}_units.sh) || status=1; \
	done; \
	exit $$status

# the ECO's bench on release 1.1's RTL: its failures are the faults that the ECO fixes, tabled in
# runs/eco_faults_1_1.tsv, and the target fails if that table changes
.PHONY: eco-faults
eco-faults: eco-base-src
	cd $(ECO_BASE_SRC) && OUT_DIR=$(abspath $(BUILD))/eco/faults THREADS=$(THREADS) tb/run_bench.sh \
	  > $(abspath $(BUILD))/eco/faults.log 2>&1 || true
	grep -E '^(pass|FAIL)' $(BUILD)/eco/faults/results.tsv | cut -f1-2,4 | cut -c1-160 > $(BUILD)/eco/faults.tsv
	cat $(BUILD)/eco/faults.tsv
	test "$$(wc -l < $(BUILD)/eco/faults.tsv)" = "$$(grep -c . tb/runs.txt)"
	diff runs/eco_faults_1_1.tsv $(BUILD)/eco/faults.tsv
