FLAT_BUILD ?= $(BUILD)/flat
FLAT_STA ?= sta -no_splash -exit
FLAT_JOBS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INSTANCES := u_port0 u_port1 u_port2 u_port3

# the cells' Liberty that the layout flow, the partition's views and the sign-off command read (the
# flow's copy of the kit's library), so that flat timing and the views differ only by the views;
# the kit's own later revision of the cell library has other pin capacitances and delays
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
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

# partition pins at the top against the partition's own budgets, and the top's view of them against the flat one
BOUNDARY_BUILD ?= $(FLAT_BUILD)/boundary
BOUNDARY_INPUTS := $(BOUNDARY_BUILD)/inputs
BOUNDARY_VIEWS := port top flat
BOUNDARY_SOURCES := hub_port_slow.lib=$(PNR_BUILD)/hub_port/hub_port_slow.lib \
  hub_port_fast.lib=$(PNR_BUILD)/hub_port/hub_port_fast.lib
# the folder whose constraints/ the sessions read, which must hold those both levels were laid out with
BOUNDARY_ROOT ?= $(CURDIR)
# top clocks timed as one with a partition clock
BOUNDARY_RELATED ?= aclk=clk_core
BOUNDARY_SELFTEST := $(BOUNDARY_BUILD)/selftest

# the partition's timing views are copied, never built here
$(BOUNDARY_INPUTS)/%.lib: FORCE
	@mkdir -p $(BOUNDARY_INPUTS)
	@source=$(patsubst $*.lib=%,%,$(filter $*.lib=%,$(BOUNDARY_SOURCES))); \
	  test -s "$$source" || { echo "boundary report: $$source is missing"; exit 1; }; \
	  cmp -s "$$source" $@ || { cp "$$source" $@; echo "copied $$source"; }

# constraints that differ from the layout's own would time the pins against other clocks, so the
# sessions stop unless every constraint file in both levels' final stamps matches
$(BOUNDARY_BUILD)/constraints.sha256: FORCE
	@mkdir -p $(BOUNDARY_BUILD)
	@for level in hub_port hub_top; do \
	  stamp=$(abspath $(PNR_BUILD))/$$level/stamps/6_final.sha; \
	  test -s $$stamp || { echo "boundary report: $$stamp is missing"; exit 1; }; \
	  grep -E '\.sdc$$|/sdc\.tcl$$' $$stamp > $@.$$level; \
	  test -s $@.$$level || { echo "boundary report: $$stamp names no constraints"; exit 1; }; \
	  (cd $(BOUNDARY_ROOT) && sha256sum --quiet -c $(abspath $@).$$level) || { \
	    echo "boundary report: constraints under $(BOUNDARY_ROOT) differ from those $(PNR_BUILD)/$$level was laid out with"; \
	    exit 1; }; \
	done
	@cat $@.hub_port $@.hub_top > $@.new; rm $@.hub_port $@.hub_top
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "constraints match the layout's stamps"; fi

# rewritten only when the classes change, so that an edit to the report alone reruns no session
$(BOUNDARY_BUILD)/classes.tsv: FORCE
	@mkdir -p $(BOUNDARY_BUILD)
	@python3 scripts/boundary_report.py classes --rtl rtl/hub_port.sv --doc doc/interface.rst --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

boundary_libs_port = $(FLAT_LIBS_$(1))
boundary_libs_top = $(FLAT_LIBS_$(1)) $(abspath $(BOUNDARY_INPUTS))/hub_port_$(1).lib
boundary_libs_flat = $(FLAT_LIBS_$(1))
boundary_sdc_port = constraints/hub_port.$(1).sdc
boundary_sdc_top = constraints/hub_top.$(1).sdc
boundary_sdc_flat = constraints/hub_top.$(1).sdc constraints/hub_top.flat.sdc

# one session: $(1) view, $(2) mode, $(3) corner, $(4) output folder, $(5) top SPEF in place of the usual,
# $(6) constraint folder in place of the usual, $(7) partition libraries in place of the usual
boundary_session = cd $(or $(6),$(BOUNDARY_ROOT)) && BOUNDARY_VIEW=$(1) BOUNDARY_MODE=$(2) BOUNDARY_CORNER=$(3) \
  BOUNDARY_OUT=$(abspath $(4)) BOUNDARY_LIBS="$(or $(7),$(call boundary_libs_$(1),$(3)))" \
  BOUNDARY_SDC="$(call boundary_sdc_$(1),$(2))" \
  BOUNDARY_PORT_NETLIST=$(abspath $(FLAT_INPUTS))/hub_port.v BOUNDARY_PORT_SPEF=$(abspath $(FLAT_INPUTS))/hub_port.spef \
  BOUNDARY_TOP_NETLIST=$(abspath $(FLAT_INPUTS))/hub_top.v \
  BOUNDARY_TOP_SPEF=$(or $(5),$(abspath $(FLAT_INPUTS))/hub_top.spef) \
  BOUNDARY_JOINED_SPEF=$(abspath $(FLAT_INPUTS))/boundary.spef BOUNDARY_CLASSES=$(abspath $(BOUNDARY_BUILD))/classes.tsv \
  $(FLAT_STA) $(CURDIR)/scripts/boundary_report.tcl

# the exit code is kept beside the table, so that every session reports before the target fails
define boundary_run
$(BOUNDARY_BUILD)/$(1)_$(2)_$(3)/status: $(FLAT_FILES) $(BOUNDARY_INPUTS)/hub_port_$(3).lib $(BOUNDARY_BUILD)/classes.tsv \
    $(BOUNDARY_BUILD)/constraints.sha256 scripts/boundary_report.tcl \
    $(addprefix $(BOUNDARY_ROOT)/,$(call boundary_sdc_$(1),$(2)) constraints/hub_port.sdc constraints/hub_top.sdc) \
    $(SIGNOFF_SDC_DIR)/sdc.tcl
	@rm -rf $(BOUNDARY_BUILD)/$(1)_$(2)_$(3)
	@mkdir -p $(BOUNDARY_BUILD)/$(1)_$(2)_$(3)
	@echo "boundary $(1) $(2) $(3)"
	@($(call boundary_session,$(1),$(2),$(3),$(BOUNDARY_BUILD)/$(1)_$(2)_$(3))) \
	  > $(BOUNDARY_BUILD)/$(1)_$(2)_$(3)/session.log 2>&1; echo $$$$? > $$@
endef
$(foreach view,$(BOUNDARY_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call boundary_run,$(view),$(mode),$(corner))))))

boundary_status = $(foreach view,$(1),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(BOUNDARY_BUILD)/$(view)_$(mode)_$(corner)/status)))

.PHONY: boundary-report boundary-sessions boundary-report-selftest flat-correlation correlation-sessions \
  flat-correlation-selftest
boundary-sessions: $(call boundary_status,port top)
correlation-sessions: $(call boundary_status,top flat)

boundary-report:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) boundary-sessions
	python3 scripts/boundary_report.py report --build $(BOUNDARY_BUILD) $(addprefix --related ,$(BOUNDARY_RELATED)) \
	  --out $(BOUNDARY_BUILD)/boundary_report.txt

flat-correlation:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) correlation-sessions
	python3 scripts/flat_correlation.py --build $(BOUNDARY_BUILD) --out $(BOUNDARY_BUILD)/flat_correlation.rst

# copies of the session folders, $(1) target folder, $(2) views
boundary_copy = rm -rf $(1); mkdir -p $(1); \
  for status in $(call boundary_status,$(2)); do \
    folder=$$(dirname $$status); mkdir -p $(1)/$$(basename $$folder); \
    cp $$status $$folder/*.tsv $$folder/session.log $(1)/$$(basename $$folder)/; \
  done

# bad inputs for both reports
# the stream input budget cut from 4.8 to 1.0 ns, which no top wire can meet
$(BOUNDARY_SELFTEST)/tight/status: $(call boundary_status,port)
	rm -rf $(BOUNDARY_SELFTEST)/tight
	mkdir -p $(BOUNDARY_SELFTEST)/tight/root $(BOUNDARY_SELFTEST)/tight/port_func_slow
	cp -r $(BOUNDARY_ROOT)/constraints $(BOUNDARY_SELFTEST)/tight/root/
	sed -i 's/^set_input_delay {\*}$$outside -max 4.8 $$core_inputs$$/set_input_delay {*}$$outside -max 1.0 $$core_inputs/' \
	  $(BOUNDARY_SELFTEST)/tight/root/constraints/hub_port.sdc
	! cmp -s $(BOUNDARY_ROOT)/constraints/hub_port.sdc $(BOUNDARY_SELFTEST)/tight/root/constraints/hub_port.sdc
	($(call boundary_session,port,func,slow,$(BOUNDARY_SELFTEST)/tight/port_func_slow,,$(abspath $(BOUNDARY_SELFTEST))/tight/root)) \
	  > $(BOUNDARY_SELFTEST)/tight/port_func_slow/session.log 2>&1; echo $$? > $(BOUNDARY_SELFTEST)/tight/port_func_slow/status
	echo 0 > $@

# each partition's pclk_dn scan chains put on clk_core in a copy of the top's constraints
$(BOUNDARY_SELFTEST)/wrong_clock/status: $(FLAT_FILES) $(BOUNDARY_INPUTS)/hub_port_slow.lib $(BOUNDARY_BUILD)/classes.tsv \
    scripts/boundary_report.tcl
	rm -rf $(BOUNDARY_SELFTEST)/wrong_clock
	mkdir -p $(BOUNDARY_SELFTEST)/wrong_clock/root $(BOUNDARY_SELFTEST)/wrong_clock/top_func_slow
	cp -r $(BOUNDARY_ROOT)/constraints $(BOUNDARY_SELFTEST)/wrong_clock/root/
	sed -i 's/^\( *scan_ports \[list \[expr {$$first + 3}\] \[expr {$$first + 4}\]\]\) pclk_dn$$port$$/\1 clk_core/' \
	  $(BOUNDARY_SELFTEST)/wrong_clock/root/constraints/hub_top.sdc
	! cmp -s $(BOUNDARY_ROOT)/constraints/hub_top.sdc $(BOUNDARY_SELFTEST)/wrong_clock/root/constraints/hub_top.sdc
	($(call boundary_session,top,func,slow,$(BOUNDARY_SELFTEST)/wrong_clock/top_func_slow,,$(abspath $(BOUNDARY_SELFTEST))/wrong_clock/root)) \
	  > $(BOUNDARY_SELFTEST)/wrong_clock/top_func_slow/session.log 2>&1; \
	  echo $$? > $(BOUNDARY_SELFTEST)/wrong_clock/top_func_slow/status
	echo 0 > $@

# the top SPEF without the net into u_port2/scan_in[3]
$(BOUNDARY_SELFTEST)/dropped/status: $(FLAT_FILES) $(BOUNDARY_INPUTS)/hub_port_slow.lib $(BOUNDARY_BUILD)/classes.tsv \
    scripts/flat_correlation.py scripts/boundary_report.tcl
	rm -rf $(BOUNDARY_SELFTEST)/dropped
	mkdir -p $(BOUNDARY_SELFTEST)/dropped/top_func_slow
	python3 scripts/flat_correlation.py drop-net --spef $(FLAT_INPUTS)/hub_top.spef --pin u_port2:scan_in[3] \
	  --out $(BOUNDARY_SELFTEST)/dropped/hub_top.spef
	($(call boundary_session,top,func,slow,$(BOUNDARY_SELFTEST)/dropped/top_func_slow,$(abspath $(BOUNDARY_SELFTEST))/dropped/hub_top.spef)) \
	  > $(BOUNDARY_SELFTEST)/dropped/top_func_slow/session.log 2>&1; echo $$? > $(BOUNDARY_SELFTEST)/dropped/top_func_slow/status
	echo 0 > $@

# the top timed through the partition's fast view at the slow corner
BOUNDARY_WRONG_LIBS = $(FLAT_LIBS_slow) $(abspath $(BOUNDARY_INPUTS))/hub_port_fast.lib
$(BOUNDARY_SELFTEST)/wrong_view/status: $(FLAT_FILES) $(BOUNDARY_INPUTS)/hub_port_fast.lib $(BOUNDARY_BUILD)/classes.tsv \
    scripts/boundary_report.tcl
	rm -rf $(BOUNDARY_SELFTEST)/wrong_view
	mkdir -p $(BOUNDARY_SELFTEST)/wrong_view/top_func_slow
	($(call boundary_session,top,func,slow,$(BOUNDARY_SELFTEST)/wrong_view/top_func_slow,,,$(BOUNDARY_WRONG_LIBS))) \
	  > $(BOUNDARY_SELFTEST)/wrong_view/top_func_slow/session.log 2>&1; \
	  echo $$? > $(BOUNDARY_SELFTEST)/wrong_view/top_func_slow/status
	echo 0 > $@

# the report must miss stream inputs on the tightened budget and scan inputs on the wrong clock,
# and stop on a session lacking parasitics or a table
boundary-report-selftest:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) boundary-sessions $(BOUNDARY_SELFTEST)/tight/status \
	  $(BOUNDARY_SELFTEST)/dropped/status $(BOUNDARY_SELFTEST)/wrong_clock/status
	python3 scripts/boundary_report.py report --build $(BOUNDARY_BUILD) $(addprefix --related ,$(BOUNDARY_RELATED)) \
	  --out $(BOUNDARY_SELFTEST)/true.txt > $(BOUNDARY_SELFTEST)/true.log 2>&1; test $$? -le 1
	$(call boundary_copy,$(BOUNDARY_SELFTEST)/tight_report,port top)
	cp $(BOUNDARY_SELFTEST)/tight/port_func_slow/* $(BOUNDARY_SELFTEST)/tight_report/port_func_slow/
	python3 scripts/boundary_report.py report --build $(BOUNDARY_SELFTEST)/tight_report $(addprefix --related ,$(BOUNDARY_RELATED)) \
	  --out $(BOUNDARY_SELFTEST)/tight.txt > $(BOUNDARY_SELFTEST)/tight.log 2>&1; test $$? = 1
	python3 scripts/boundary_report.py stream-misses --cut 3.8 $(BOUNDARY_SELFTEST)/true.tsv $(BOUNDARY_SELFTEST)/tight.tsv
	$(call boundary_copy,$(BOUNDARY_SELFTEST)/wrong_clock_report,port top)
	cp $(BOUNDARY_SELFTEST)/wrong_clock/top_func_slow/* $(BOUNDARY_SELFTEST)/wrong_clock_report/top_func_slow/
	python3 scripts/boundary_report.py report --build $(BOUNDARY_SELFTEST)/wrong_clock_report \
	  $(addprefix --related ,$(BOUNDARY_RELATED)) --out $(BOUNDARY_SELFTEST)/wrong_clock.txt \
	  > $(BOUNDARY_SELFTEST)/wrong_clock.log 2>&1; test $$? = 1
	test $$(grep -cE '^u_port[0-3] +scan_in\[3\] .* func +slow .*MISS +timed clk_core to pclk_dn[0-3] bounded' \
	  $(BOUNDARY_SELFTEST)/wrong_clock.txt) = 4
	$(call boundary_copy,$(BOUNDARY_SELFTEST)/dropped_report,port top)
	cp $(BOUNDARY_SELFTEST)/dropped/top_func_slow/* $(BOUNDARY_SELFTEST)/dropped_report/top_func_slow/
	python3 scripts/boundary_report.py report --build $(BOUNDARY_SELFTEST)/dropped_report \
	  --out $(BOUNDARY_SELFTEST)/dropped.txt > $(BOUNDARY_SELFTEST)/dropped.log 2>&1; test $$? = 2
	grep 'ERROR: top_func_slow: .*no parasitics' $(BOUNDARY_SELFTEST)/dropped.log
	$(call boundary_copy,$(BOUNDARY_SELFTEST)/missing_report,port top)
	rm $(BOUNDARY_SELFTEST)/missing_report/port_shift_fast/port.tsv
	python3 scripts/boundary_report.py report --build $(BOUNDARY_SELFTEST)/missing_report \
	  --out $(BOUNDARY_SELFTEST)/missing.txt > $(BOUNDARY_SELFTEST)/missing.log 2>&1; test $$? = 2
	grep 'ERROR: .*port_shift_fast/port.tsv is missing' $(BOUNDARY_SELFTEST)/missing.log
	@echo "the boundary report misses a tightened stream budget and a scan chain on the wrong clock, and stops on a dropped boundary net and a missing table"

# the correlation must flag the top timed through the wrong partition view, and stop on a session
# lacking parasitics or a table
flat-correlation-selftest:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) correlation-sessions $(BOUNDARY_SELFTEST)/dropped/status \
	  $(BOUNDARY_SELFTEST)/wrong_view/status
	python3 scripts/flat_correlation.py --build $(BOUNDARY_BUILD) --out $(BOUNDARY_SELFTEST)/true_correlation.rst \
	  > $(BOUNDARY_SELFTEST)/true_correlation.log 2>&1; test $$? -le 1
	$(call boundary_copy,$(BOUNDARY_SELFTEST)/wrong_view_correlation,top flat)
	cp $(BOUNDARY_SELFTEST)/wrong_view/top_func_slow/* $(BOUNDARY_SELFTEST)/wrong_view_correlation/top_func_slow/
	python3 scripts/flat_correlation.py --build $(BOUNDARY_SELFTEST)/wrong_view_correlation \
	  --out $(BOUNDARY_SELFTEST)/wrong_view_correlation.rst > $(BOUNDARY_SELFTEST)/wrong_view_correlation.log 2>&1; test $$? = 1
	grep -E 'flat worse than the top.* func slow' $(BOUNDARY_SELFTEST)/wrong_view_correlation.log
	true=$$(grep -c 'flat worse than the top' $(BOUNDARY_SELFTEST)/true_correlation.log); \
	  wrong=$$(grep -c 'flat worse than the top' $(BOUNDARY_SELFTEST)/wrong_view_correlation.log); \
	  echo "flagged class rows: $$true with the slow view, $$wrong with the fast one"; test $$wrong -gt $$true
	$(call boundary_copy,$(BOUNDARY_SELFTEST)/dropped_correlation,top flat)
	cp $(BOUNDARY_SELFTEST)/dropped/top_func_slow/* $(BOUNDARY_SELFTEST)/dropped_correlation/top_func_slow/
	python3 scripts/flat_correlation.py --build $(BOUNDARY_SELFTEST)/dropped_correlation \
	  --out $(BOUNDARY_SELFTEST)/dropped_correlation.rst > $(BOUNDARY_SELFTEST)/dropped_correlation.log 2>&1; test $$? = 2
	grep 'ERROR: top_func_slow: .*no parasitics' $(BOUNDARY_SELFTEST)/dropped_correlation.log
	$(call boundary_copy,$(BOUNDARY_SELFTEST)/missing_correlation,top flat)
	rm $(BOUNDARY_SELFTEST)/missing_correlation/flat_shift_fast/flat.tsv
	python3 scripts/flat_correlation.py --build $(BOUNDARY_SELFTEST)/missing_correlation \
	  --out $(BOUNDARY_SELFTEST)/missing_correlation.rst > $(BOUNDARY_SELFTEST)/missing_correlation.log 2>&1; test $$? = 2
	grep 'ERROR: .*flat_shift_fast/flat.tsv is missing' $(BOUNDARY_SELFTEST)/missing_correlation.log
	@echo "the correlation flags the wrong partition view and stops on a dropped boundary net and a missing table"
