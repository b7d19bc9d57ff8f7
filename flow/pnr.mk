PNR_BUILD ?= build
OPENROAD ?= openroad
IMAGE_CONVERT ?= magick
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR_THREADS ?= 4

HUB_PORT_NETLIST ?= $(PNR_BUILD)/hub_port/synth/hub_port.v
HUB_PORT_SDC ?= constraints/hub_port.func.sdc
HUB_TOP_NETLIST ?= $(PNR_BUILD)/hub_top/synth/hub_top.v
HUB_TOP_SDC ?= constraints/hub_top.func.sdc

PNR_STAGES := 1_floorplan 2_1_global 2_2_scan 3_place

# stage rules for one level: $(1) level, $(2) netlist, $(3) constraints, $(4) extra inputs
define pnr_level
$(1)_OUT := $(PNR_BUILD)/$(1)
$(1)_ENV := LEVEL=$(1) PNR_OUT=$$($(1)_OUT) FLOW_DIR=$(CURDIR)/flow \
  NETLIST=$(2) SDC_FILE=$(3) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  NUM_CORES=$(PNR_THREADS) PNR_BUILD=$(PNR_BUILD)
$(1)_COMMON := flow/common/open.tcl flow/common/platform.tcl flow/$(1)/settings.tcl $(3) $(wildcard constraints/$(1).sdc)

$$($(1)_OUT)/1_floorplan.odb: $(2) $(4) $$($(1)_COMMON) flow/common/floorplan.tcl \
    flow/common/tapcell.tcl flow/common/scan_swap.tcl flow/common/io_registers.tcl \
    flow/$(1)/outline.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl
	mkdir -p $$($(1)_OUT)/logs
	$$($(1)_ENV) $(PNR) flow/common/floorplan.tcl > $$($(1)_OUT)/logs/1_floorplan.log 2>&1 || { tail -20 $$($(1)_OUT)/logs/1_floorplan.log; exit 1; }

$$($(1)_OUT)/2_1_global.odb: $$($(1)_OUT)/1_floorplan.odb $$($(1)_COMMON) flow/common/global_place.tcl
	$$($(1)_ENV) $(PNR) flow/common/global_place.tcl > $$($(1)_OUT)/logs/2_1_global.log 2>&1 || { tail -20 $$($(1)_OUT)/logs/2_1_global.log; exit 1; }

$$($(1)_OUT)/2_2_scan.odb: $$($(1)_OUT)/2_1_global.odb $$($(1)_COMMON) flow/common/scan_stitch.tcl
	$$($(1)_ENV) $(PNR) flow/common/scan_stitch.tcl > $$($(1)_OUT)/logs/2_2_scan.log 2>&1 || { tail -20 $$($(1)_OUT)/logs/2_2_scan.log; exit 1; }

$$($(1)_OUT)/3_place.odb: $$($(1)_OUT)/2_2_scan.odb $$($(1)_COMMON) flow/common/detail_place.tcl
	$$($(1)_ENV) $(PNR) flow/common/detail_place.tcl > $$($(1)_OUT)/logs/3_place.log 2>&1 || { tail -20 $$($(1)_OUT)/logs/3_place.log; exit 1; }

$$($(1)_OUT)/3_place.def $$($(1)_OUT)/3_place.v: $$($(1)_OUT)/3_place.odb ;

$$($(1)_OUT)/reports/timing_place.txt: $$($(1)_OUT)/3_place.odb $$($(1)_COMMON) flow/common/timing.tcl
	mkdir -p $$($(1)_OUT)/reports
	$$($(1)_ENV) $(PNR) flow/common/timing.tcl > $$($(1)_OUT)/logs/timing_place.log 2>&1 || { tail -20 $$($(1)_OUT)/logs/timing_place.log; exit 1; }

$$($(1)_OUT)/pictures/place.png: $$($(1)_OUT)/3_place.odb flow/common/picture.tcl
	mkdir -p $$($(1)_OUT)/pictures
	$$($(1)_ENV) PICTURE_DEF=$(CURDIR)/$$($(1)_OUT)/3_place.def PICTURE=$(CURDIR)/$$($(1)_OUT)/pictures/place_full.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/common/picture.tcl > $$($(1)_OUT)/logs/picture.log 2>&1
	$(IMAGE_CONVERT) $$($(1)_OUT)/pictures/place_full.png -colors 48 -strip $$@

.PHONY: $(1)-floorplan $(1)-place $(1)-timing $(1)-picture $(1)-check-floorplan $(1)-clean-pnr
$(1)-floorplan: $$($(1)_OUT)/1_floorplan.odb
$(1)-place: $$($(1)_OUT)/3_place.odb
$(1)-timing: $$($(1)_OUT)/reports/timing_place.txt
$(1)-picture: $$($(1)_OUT)/pictures/place.png

$(1)-check-floorplan: $$($(1)_OUT)/3_place.odb
	python3 scripts/check_floorplan.py --level $(1) --def $$($(1)_OUT)/3_place.def \
	  --settings flow/$(1)/settings.tcl $$(addprefix --lef ,$$($(1)_LEFS)) --report $$($(1)_OUT)/reports/check_floorplan.txt

$(1)-clean-pnr:
	rm -f $$(addprefix $$($(1)_OUT)/,$$(addsuffix .odb,$(PNR_STAGES)) $$(addsuffix .def,$(PNR_STAGES)) 3_place.v)
endef

# the partition's abstract and timing view, read by the top
HUB_PORT_VIEWS := $(PNR_BUILD)/hub_port/hub_port.lef $(PNR_BUILD)/hub_port/hub_port_slow.lib
hub_port_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
hub_top_LEFS := $(hub_port_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(PNR_BUILD)/hub_port/hub_port.lef

$(eval $(call pnr_level,hub_port,$(HUB_PORT_NETLIST),$(HUB_PORT_SDC),))
$(eval $(call pnr_level,hub_top,$(HUB_TOP_NETLIST),$(HUB_TOP_SDC),$(HUB_PORT_VIEWS)))

$(HUB_PORT_VIEWS) &: $(PNR_BUILD)/hub_port/3_place.odb flow/common/abstract.tcl
	$(hub_port_ENV) $(PNR) flow/common/abstract.tcl > $(PNR_BUILD)/hub_port/logs/abstract.log 2>&1 \
	  || { tail -20 $(PNR_BUILD)/hub_port/logs/abstract.log; exit 1; }

.PHONY: hub_port-abstract check-floorplan-selftest
hub_port-abstract: $(HUB_PORT_VIEWS)

# the check must reject a layout with a pin moved to the wrong edge
check-floorplan-selftest: $(PNR_BUILD)/hub_port/3_place.odb
	python3 scripts/check_floorplan.py --level hub_port --def $(PNR_BUILD)/hub_port/3_place.def \
	  --settings flow/hub_port/settings.tcl $(addprefix --lef ,$(hub_port_LEFS)) --selftest $(PNR_BUILD)/check_floorplan
