XCHECK_DIR := $(BUILD)/xcheck
XCHECK_RUNS := resets workload
XCHECK := python3 tools/xcheck.py --simulator $(POPPY) --out $(XCHECK_DIR) --threads $(THREADS) --seed 1

.PHONY: xcheck xcheck-selftest $(addprefix xcheck-,$(XCHECK_RUNS))

# control outputs never unknown after reset, in four states
xcheck: $(addprefix xcheck-,$(XCHECK_RUNS))

$(addprefix xcheck-,$(XCHECK_RUNS)): xcheck-%:
	$(XCHECK) --run $*

# the partition's up_valid without its reset value must be reported unknown
xcheck-selftest:
	mkdir -p $(XCHECK_DIR)
	! $(XCHECK) --run resets --drop rtl/hub_port_if.sv:up_valid > $(XCHECK_DIR)/selftest.log 2>&1
	grep -m 1 'u_port0.u_xcheck: unknown control output on clk_core.*up_valid x' $(XCHECK_DIR)/resets_dropped.log

# the four-state check on the ECO's patched RTL and bench, in the patched copy
.PHONY: eco-xcheck
eco-xcheck: eco-src
	cd $(ECO_SRC) && for run in $(XCHECK_RUNS); do \
	  python3 $(CURDIR)/tools/xcheck.py --simulator $(POPPY) --out $(abspath $(ECO_BUILD))/xcheck --threads $(THREADS) \
	    --seed 1 --run $$run || exit 1; \
	done
