FLAT_BUILD ?= $(BUILD)/flat
FLAT_STA ?= sta -no_splash -exit
FLAT_JOBS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INSTANCES := u_port0 u_port1 u_port2 u_port3

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_LIBS_slow := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib

# clock tree limits at the slow corner: clocks timed together, insertion and skew in ns
FLAT_CLOCK_LIMITS ?= clk_core+aclk 5.1 0.8 pclk_us 2.0 0.5 \
  pclk_dn0 2.0 0.5 pclk_dn1 2.0 0.5 pclk_dn2 2.0 0.5 pclk_dn3 2.0 0.5
FLAT_SLACK_LIMIT ?= 0.0

# copies of each level's routed netlist and parasitics, taken only when their content changes
FLAT_INPUTS := $(FLAT_BUILD)/inputs
FLAT_SOURCES := hub_top.v=$(PNR_BUILD)/hub_top/6_final.v hub_top.spef=$(PNR_BUILD)/hub_top/6_final.spef \
  hub_port.v=$(PNR_BUILD)/hub_port/6_final.v hub_port.spef=$(PNR_BUILD)/hub_port/6_final.spef

$(FLAT_INPUTS)/%: FORCE
	@mkdir -p $(FLAT_INPUTS)
	@source=$(patsubst $*=%,%,$(filter $*=%,$(FLAT_SOURCES))); \
	  test -s "$$source" || { echo "flat timing: $$source is missing"; exit 1; }; \
	  cmp -s "$$source" $@ || { cp "$$source" $@; echo "copied $$source"; }

$(FLAT_INPUTS)/boundary.spef: $(FLAT_INPUTS)/hub_top.spef $(FLAT_INPUTS)/hub_port.spef scripts/flat_boundary_spef.py
	python3 scripts/flat_boundary_spef.py --top $(FLAT_INPUTS)/hub_top.spef --block $(FLAT_INPUTS)/hub_port.spef \
	  $(addprefix --instance ,$(FLAT_INSTANCES)) --out $@

FLAT_FILES := $(addprefix $(FLAT_INPUTS)/,hub_top.v hub_top.spef hub_port.v hub_port.spef boundary.spef)

# one session: $(1) mode, $(2) corner, $(3) output folder, $(4) clock limits in place of the usual
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=constraints/hub_top.$(1).sdc \
  FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_TOP_NETLIST=$(FLAT_INPUTS)/hub_top.v FLAT_TOP_SPEF=$(FLAT_INPUTS)/hub_top.spef \
  FLAT_BLOCK_NETLIST=$(FLAT_INPUTS)/hub_port.v FLAT_BLOCK_SPEF=$(FLAT_INPUTS)/hub_port.spef \
  FLAT_BOUNDARY_SPEF=$(FLAT_INPUTS)/boundary.spef FLAT_BLOCK_MASTER=hub_port \
  FLAT_CLOCK_LIMITS="$(or $(4),$(FLAT_CLOCK_LIMITS))" FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) \
  $(FLAT_STA) scripts/flat_timing.tcl

# the exit code is kept beside the figures, so that every session reports before the target fails
define flat_run
$(FLAT_BUILD)/$(1)_$(2)/status: $(FLAT_FILES) scripts/flat_timing.tcl constraints/hub_top.$(1).sdc \
    constraints/hub_top.sdc constraints/hub_top.flat.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl flow/flat.mk
	@rm -rf $(FLAT_BUILD)/$(1)_$(2)
	@mkdir -p $(FLAT_BUILD)/$(1)_$(2)
	@echo "flat timing $(1) $(2)"
	@$(call flat_session,$(1),$(2),$(FLAT_BUILD)/$(1)_$(2)) > $(FLAT_BUILD)/$(1)_$(2)/session.log 2>&1; \
	  echo $$$$? > $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

FLAT_STATUS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner)/status))

.PHONY: flat-timing flat-timing-sessions flat-timing-selftest
flat-timing-sessions: $(FLAT_STATUS)

flat-timing:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) flat-timing-sessions
	@sha256sum $(FLAT_FILES) > $(FLAT_BUILD)/inputs.sha256
	@failed=0; \
	for status in $(FLAT_STATUS); do \
	  folder=$$(dirname $$status); \
	  echo "== $$(basename $$folder)"; \
	  if [ -s $$folder/figures.tsv ]; then column -t -s "$$(printf '\t')" $$folder/figures.tsv; fi; \
	  if [ "$$(cat $$status)" != 0 ] || ! grep -q '^result	pass' $$folder/figures.tsv 2>/dev/null; then \
	    failed=1; grep -E 'FLAT TIMING|Error' $$folder/session.log | tail -3; \
	  fi; \
	done; \
	test $$failed = 0 && echo "flat timing passes in every mode and corner" || { echo "flat timing FAILS"; exit 1; }

# the check must fail on a partition read without its parasitics and on a limit the layout cannot meet
FLAT_SELFTEST := $(FLAT_BUILD)/selftest
flat-timing-selftest: $(FLAT_FILES)
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)
	! FLAT_BLOCK_SPEF_INSTANCES="u_port0 u_port1 u_port3" \
	  $(call flat_session,func,slow,$(FLAT_SELFTEST)/no_spef) > $(FLAT_SELFTEST)/no_spef.log 2>&1
	grep -E 'unannotated_drivers .*FAIL' $(FLAT_SELFTEST)/no_spef.log
	grep 'unannotated drivers in u_port2' $(FLAT_SELFTEST)/no_spef.log
	! $(call flat_session,func,slow,$(FLAT_SELFTEST)/tight,clk_core+aclk 1.5 0.8) > $(FLAT_SELFTEST)/tight.log 2>&1
	grep -E 'clk_core\+aclk_insertion_ns .*FAIL' $(FLAT_SELFTEST)/tight.log
	@echo "flat timing rejects a missing partition SPEF and a tightened limit"
