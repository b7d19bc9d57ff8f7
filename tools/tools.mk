GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# the layout flow's command, which sources one script and exits
PNR ?= $(LAYPNR) -no_splash -exit

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

# the SDC sources the sign-off command's procedures for budgets at the mean clock arrival
SIGNOFF_SDC_DIR := /opt/signoff

# what a change of any tool's version must rebuild
TOOL_VERSIONS = $(GATESYN) --version; $(EQCHECK) --version

# synthesis: $(1) level, $(2) output folder, $(3) source list, $(4) black boxes
synth_command = $(GATESYN) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# equivalence jobs
EQUIV_JOB_hub_port := tools/hub_port.equiv.yaml
EQUIV_PLACED_JOB_hub_port := tools/hub_port.equiv_placed.yaml

# equivalence with the RTL: $(1) level, $(2) folder, $(3) source list
# the checker refuses linked paths and inputs in its own folder, so it runs in the real folder
# with its inputs one level below
equiv_reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) \
  -o $(2)/in/reference.v --findings $(2)/in/findings.txt $$(cat $(3)) > $(2)/reference.log 2>&1
equiv_command = (cd "$$(realpath $(2))" && $(EQCHECK) --config $(CURDIR)/$(EQUIV_JOB_$(1)) > check.log 2>&1)

# the placed netlist with scan held off: scan outputs leave the reference and a copy of the netlist
equiv_placed_reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
  -o $(2)/in/reference.v --findings $(2)/in/findings.txt $$(cat $(3)) > $(2)/reference.log 2>&1
equiv_placed_command = (cd "$$(realpath $(2))" && $(EQCHECK) --config $(CURDIR)/$(EQUIV_PLACED_JOB_$(1)) > check.log 2>&1)

# the placed netlist, read from the layout database
placed_netlist_command = PLACED_DB=$(1) PLACED_NETLIST=$(2) $(PNR) tools/placed_netlist.tcl > $(2).log 2>&1

# an ECO's cones mapped with only the cells that the spares offer: $(1) cone, $(2) netlist, $(3) cells
eco_map_command = $(GATESYN) --top eco_cone --lib $(word 1,$(SLOW_LIBS)) --same-polarity --goal speed \
  $$(sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[a-z0-9_]*\).*/\1/p' $(word 1,$(SLOW_LIBS)) | grep -v -x $(addprefix -e ,$(3)) \
  | sed 's/^/--dont-use /') -o $(2) $(1) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
