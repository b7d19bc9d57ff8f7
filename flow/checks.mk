SCAN_DIR := $(BUILD)/scan
SCAN_TIMEOUT := 1800
SCAN_SHIFT := python3 scripts/scan_shift.py --cells $(SCAN_DIR)/cells --threads $(THREADS) --timeout $(SCAN_TIMEOUT)
SCAN_PARTITION := hub_port:$(SCAN_DIR)/hub_port/3_place.v:$(SCAN_DIR)/hub_port/scan_chains.txt

.PHONY: scan-netlists scan-sim scan-sim-hub_port scan-sim-hub_top scan-sim-selftest

# the checks read copies, so that a layout run in progress cannot change them mid-check
scan-netlists: hub_port-place hub_top-place
	for level in hub_port hub_top; do \
	  mkdir -p $(SCAN_DIR)/$$level && \
	  cp $(PNR_BUILD)/$$level/3_place.v $(PNR_BUILD)/$$level/reports/scan_chains.txt $(SCAN_DIR)/$$level/ || exit 1; \
	done

scan-sim: scan-sim-hub_port scan-sim-hub_top

scan-sim-hub_port: scan-netlists
	$(SCAN_SHIFT) --level hub_port --netlist $(SCAN_DIR)/hub_port/3_place.v \
	  --chains $(SCAN_DIR)/hub_port/scan_chains.txt --out $(SCAN_DIR)/hub_port/shift

scan-sim-hub_top: scan-netlists
	$(SCAN_SHIFT) --level hub_top --netlist $(SCAN_DIR)/hub_top/3_place.v \
	  --chains $(SCAN_DIR)/hub_top/scan_chains.txt --partition $(SCAN_PARTITION) --out $(SCAN_DIR)/hub_top/shift

# a chain whose first flop loses its scan input must fail by number, and only that chain
scan-sim-selftest:
	mkdir -p $(SCAN_DIR)/hub_port
	! $(SCAN_SHIFT) --level hub_port --netlist $(SCAN_DIR)/hub_port/3_place.v \
	  --chains $(SCAN_DIR)/hub_port/scan_chains.txt --out $(SCAN_DIR)/hub_port/cut --cut-chain 2 \
	  > $(SCAN_DIR)/hub_port/cut.log 2>&1
	grep -x 'scan shift FAIL: hub_port chains 2' $(SCAN_DIR)/hub_port/cut.log
