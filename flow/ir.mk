IR_DIR := $(BUILD)/ir
IR_SUPPLY := 1.2
IR_LEVEL_LIMIT := 1.5
IR_TOTAL_LIMIT := 3.0
# transitions a cycle of the fastest clock: the cap on propagated activity, and the rate
# of every net with IR_WORKLOAD=0
IR_WORKLOAD := 1
IR_ACTIVITY_CAP := 1.0
IR_ACTIVITY := 0.2
IR_PARTITIONS := u_port0 u_port1 u_port2 u_port3
IR_TIMEOUT := 900
IR_BENCH := $(IR_DIR)/bench
IR_VCD := $(IR_BENCH)/workload.vcd
IR_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IR_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
IR_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# the routed levels as the analysis reads them; the partition's typical view stands where the top looks for it
IR_INPUTS := $(foreach level,hub_port hub_top,$(addprefix $(PNR_BUILD)/$(level)/6_final.,odb spef v)) \
  $(PNR_BUILD)/hub_port/hub_port.lef $(PNR_BUILD)/hub_port/hub_port_typ.lib

IR_ENV = PNR_BUILD=$(IR_DIR) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(IR_PLATFORM_DIR) SRAM_DIR=$(IR_SRAM_DIR) \
  NUM_CORES=$(THREADS) IR_SUPPLY=$(IR_SUPPLY) IR_ACTIVITY=$(IR_ACTIVITY) IR_ACTIVITY_CAP=$(IR_ACTIVITY_CAP)

.PHONY: ir-drop ir-copy ir-workload ir-feeds ir-dumps ir-top $(addprefix ir-partition-,$(IR_PARTITIONS))

# the workload of the top-level testbench, dumped from a build of its own
$(IR_BENCH)/obj/Vhub_tb: tb/hub_tb.f $(shell cat tb/hub_tb.f) scripts/ir_dump.sv
	mkdir -p $(IR_BENCH)
	timeout 1200 verilator --binary --timing --assert --trace -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module hub_tb -Mdir $(IR_BENCH)/obj +define+FUNCTIONAL \
	  $(IR_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(IR_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(IR_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v -f tb/hub_tb.f scripts/ir_dump.sv \
	  > $(IR_BENCH)/build.log 2>&1 || { tail -20 $(IR_BENCH)/build.log; exit 1; }

$(IR_VCD): $(IR_BENCH)/obj/Vhub_tb
	rm -f $@
	timeout 600 $< +test=workload +period_ns=8 +ir_vcd=$@ > $(IR_BENCH)/workload.log 2>&1 || true
	grep -qx 'BENCH PASS' $(IR_BENCH)/workload.log || { tail -20 $(IR_BENCH)/workload.log; exit 1; }
	test -s $@

ir-workload: $(IR_VCD)

# copies, so that a layout run in progress cannot change the inputs mid-check
ir-copy:
	for file in $(IR_INPUTS); do test -s $$file || { echo "ir drop FAIL: $$file is missing"; exit 1; }; done
	for level in hub_port hub_top; do \
	  mkdir -p $(IR_DIR)/$$level && cp -p $(addprefix $(PNR_BUILD)/$$level/6_final.,odb spef v) $(IR_DIR)/$$level/ || exit 1; \
	done
	cp -p $(PNR_BUILD)/hub_port/hub_port.lef $(PNR_BUILD)/hub_port/hub_port_typ.lib $(IR_DIR)/hub_port/

# one analysis: $(1) level, $(2) instance name, $(3) dump scope, $(4) feed prefix, $(5) partition powers
define ir_run
	rm -rf $(IR_DIR)/runs/$(2) && mkdir -p $(IR_DIR)/runs/$(2)
	LEVEL=$(1) PNR_OUT=$(IR_DIR)/$(1) SDC_FILE=constraints/$(1).func.sdc IR_OUT=$(IR_DIR)/runs/$(2) \
	  IR_INSTANCE=$(2) IR_VCD=$(if $(filter 1,$(IR_WORKLOAD)),$(IR_BENCH)/$(2).vcd) IR_VCD_SCOPE=$(3) IR_FEEDS=$(4) IR_PARTITION_POWER=$(5) \
	  $(IR_ENV) timeout $(IR_TIMEOUT) $(PNR) scripts/ir_drop.tcl > $(IR_DIR)/runs/$(2)/run.log 2>&1 \
	  || { tail -20 $(IR_DIR)/runs/$(2)/run.log; echo "ir drop FAIL: analysis of $(2)"; exit 1; }
endef

# each partition is fed where the top's TopMetal2 straps land on its TopMetal1 pins, the top over its
# TopMetal2 pins
ir-feeds: ir-copy
	IR_TOP_DB=$(IR_DIR)/hub_top/6_final.odb IR_FEEDS_DIR=$(IR_DIR)/feeds PARTITION_MASTER=hub_port \
	  IR_SUPPLY=$(IR_SUPPLY) $(PNR) scripts/ir_feeds.tcl > $(IR_DIR)/feeds.log 2>&1 \
	  || { tail -20 $(IR_DIR)/feeds.log; echo "ir drop FAIL: partition feeds"; exit 1; }

# the dump under each level's own net names
ir-dumps: $(IR_VCD)
	for inst in $(IR_PARTITIONS); do \
	  python3 scripts/ir_vcd.py --scope hub_tb.dut.$$inst $(IR_VCD) $(IR_BENCH)/$$inst.vcd || exit 1; \
	done
	python3 scripts/ir_vcd.py --scope hub_tb.dut $(addprefix --keep ,$(IR_PARTITIONS)) $(IR_VCD) $(IR_BENCH)/hub_top.vcd

$(addprefix ir-partition-,$(IR_PARTITIONS)): ir-partition-%: ir-copy ir-feeds $(if $(filter 1,$(IR_WORKLOAD)),ir-dumps)
	$(call ir_run,hub_port,$*,hub_tb/dut/$*,$(IR_DIR)/feeds/$*,)

# the partitions' own power loads the top's grid
ir-top: $(addprefix ir-partition-,$(IR_PARTITIONS))
	for inst in $(IR_PARTITIONS); do \
	  power=$$(sed -n 's/^own_power_w //p' $(IR_DIR)/runs/$$inst/summary.txt); \
	  test -n "$$power" || { echo "ir drop FAIL: no power for $$inst"; exit 1; }; \
	  echo "$$inst $$power"; \
	done > $(IR_DIR)/partition_power.txt
	$(call ir_run,hub_top,hub_top,hub_tb/dut,,$(IR_DIR)/partition_power.txt)

ir-drop: ir-top
	python3 scripts/ir_total.py $(addprefix --partition $(IR_DIR)/runs/,$(IR_PARTITIONS)) --top $(IR_DIR)/runs/hub_top \
	  --supply $(IR_SUPPLY) --level-limit $(IR_LEVEL_LIMIT) --total-limit $(IR_TOTAL_LIMIT) --report $(IR_DIR)/ir_drop.txt
