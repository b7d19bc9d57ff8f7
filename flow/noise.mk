NOISE_BUILD ?= $(BUILD)/noise
NOISE_JOBS ?= 3
# the judged sessions: the flow's own extraction, with the cells of each corner
NOISE_CORNERS ?= typical fast_flow slow_flow
# the envelope: the kit's maximum and minimum rules, whose coupling is two to four times the
# flow's; reported by make noise-envelope and not judged (see "Crosstalk on clock and reset nets")
NOISE_ENVELOPE_CORNERS ?= slow fast
NOISE_LEVELS := hub_port hub_top
NOISE_OPENROAD ?= openroad -no_splash -exit
NOISE_CELLS_DIR ?= noise
# share of every receiver limit kept in hand, as the cell tables' criteria set it
NOISE_MARGIN ?= 0.2
# the constraints' driving cell on every input port of both levels
NOISE_PORT_DRIVER ?= sg13g2_buf_4

# the flow's parasitics are its typical extraction; the slow and fast ones are extracted here
# from the kit's maximum and minimum rules, every coupling capacitor kept
NOISE_KIT := $(PDK_ROOT)/ihp-sg13g2
NOISE_RULES_slow := $(NOISE_KIT)/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules
NOISE_RULES_fast := $(NOISE_KIT)/libs.tech/librelane/openrcx/ihp-sg13g2.min.magic.rules
NOISE_RULES_typical :=
# the fast and slow cells on the flow's own extraction, as timing is signed off
NOISE_RULES_fast_flow :=
NOISE_CELLS_fast_flow := $(NOISE_CELLS_DIR)/cells_fast.csv
NOISE_RULES_slow_flow :=
NOISE_CELLS_slow_flow := $(NOISE_CELLS_DIR)/cells_slow.csv
NOISE_CELLS_typical := $(NOISE_CELLS_DIR)/cells_typical.csv
NOISE_CELLS_slow := $(NOISE_CELLS_DIR)/cells_slow.csv
NOISE_CELLS_fast := $(NOISE_CELLS_DIR)/cells_fast.csv

noise_suffix_slow := slow_1p08V_125C
noise_suffix_fast := fast_1p32V_m55C
noise_suffix_typical := typ_1p20V_25C
noise_suffix_fast_flow := fast_1p32V_m55C
noise_suffix_slow_flow := slow_1p08V_125C
noise_stdcell_slow := sg13g2_stdcell_slow_1p08V_125C.lib
noise_stdcell_fast := sg13g2_stdcell_fast_1p32V_m40C.lib
noise_stdcell_typical := sg13g2_stdcell_typ_1p20V_25C.lib
noise_stdcell_fast_flow := sg13g2_stdcell_fast_1p32V_m40C.lib
noise_stdcell_slow_flow := sg13g2_stdcell_slow_1p08V_125C.lib
noise_view_slow := slow
noise_view_fast := fast
noise_view_typical := typ
noise_view_fast_flow := fast
noise_view_slow_flow := slow

# copies of the routed levels and the partition's views, taken only when their content changes and
# never built here, so that a check neither starts the layout flow nor reads a run in progress
NOISE_INPUTS := $(NOISE_BUILD)/inputs
NOISE_SOURCES := hub_port.def=$(PNR_BUILD)/hub_port/6_final.def hub_port.spef=$(PNR_BUILD)/hub_port/6_final.spef \
  hub_top.def=$(PNR_BUILD)/hub_top/6_final.def hub_top.spef=$(PNR_BUILD)/hub_top/6_final.spef \
  hub_port.lef=$(PNR_BUILD)/hub_port/hub_port.lef $(foreach view,slow fast typ,hub_port_$(view).lib=$(PNR_BUILD)/hub_port/hub_port_$(view).lib)

$(NOISE_INPUTS)/%: FORCE
	@mkdir -p $(NOISE_INPUTS)
	@source=$(patsubst $*=%,%,$(filter $*=%,$(NOISE_SOURCES))); \
	  test -s "$$source" || { echo "noise report: $$source is missing"; exit 1; }; \
	  cmp -s "$$source" $@ || { cp "$$source" $@; echo "copied $$source"; }

NOISE_LEFS_hub_port := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(hub_port_LEFS)
NOISE_LEFS_hub_top := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(hub_port_LEFS) \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(NOISE_INPUTS)/hub_port.lef
noise_libs_hub_port = $(PLATFORM_DIR)/lib/$(noise_stdcell_$(1)) \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(noise_suffix_$(1)).lib
noise_libs_hub_top = $(call noise_libs_hub_port,$(1)) $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$(noise_suffix_$(1)).lib \
  $(NOISE_INPUTS)/hub_port_$(noise_view_$(1)).lib
noise_spef = $(if $(NOISE_RULES_$(2)),$(NOISE_BUILD)/$(1)/$(2)/$(1).spef,$(NOISE_INPUTS)/$(1).spef)
noise_level_inputs = $(NOISE_INPUTS)/$(1).def $(NOISE_INPUTS)/$(1).spef \
  $(if $(filter hub_top,$(1)),$(NOISE_INPUTS)/hub_port.lef $(NOISE_INPUTS)/hub_port_$(noise_view_$(2)).lib)
noise_ports_hub_top = $(NOISE_BUILD)/hub_top/$(1)/partition_ports.tsv

# one session of a level and corner: $(1) level, $(2) corner, $(3) step
noise_session = NOISE_LEVEL=$(1) NOISE_CORNER=$(2) NOISE_STEP=$(3) NOISE_OUT=$(NOISE_BUILD)/$(1)/$(2) \
  NOISE_SPEF=$(call noise_spef,$(1),$(2)) NOISE_RULES=$(if $(filter trace,$(3)),$(NOISE_RULES_$(2))) \
  NOISE_LEFS="$(NOISE_LEFS_$(1))" NOISE_LIBS="$(call noise_libs_$(1),$(2))" NOISE_DEF=$(NOISE_INPUTS)/$(1).def \
  NOISE_SDC=constraints/$(1).func.sdc NOISE_THREADS=$(THREADS) NOISE_LATE_SPEF=$(NOISE_BUILD)/$(1)/$(2)/late.spef NOISE_EARLY_SPEF=$(NOISE_BUILD)/$(1)/$(2)/early.spef \
  NOISE_PARTITION_PORTS=$(if $(filter hub_top,$(1)),$(call noise_ports_hub_top,$(2))) \
  $(NOISE_OPENROAD) scripts/noise_nets.tcl > $(NOISE_BUILD)/$(1)/$(2)/$(3).log 2>&1 \
  || { grep -E 'ERROR|Error' $(NOISE_BUILD)/$(1)/$(2)/$(3).log | tail -5; echo "noise nets FAIL: $(1) $(2) $(3)"; exit 1; }

define noise_level_corner
$(NOISE_BUILD)/$(1)/$(2)/trace.done: $(call noise_level_inputs,$(1),$(2)) $(NOISE_RULES_$(2)) \
    scripts/noise_nets.tcl constraints/$(1).func.sdc constraints/$(1).sdc $(if $(filter hub_top,$(1)),$(call noise_ports_hub_top,$(2)))
	@rm -f $$@ $(NOISE_BUILD)/$(1)/$(2)/delay.done
	@mkdir -p $(NOISE_BUILD)/$(1)/$(2)
	@echo "noise nets $(1) $(2)"
	@$(call noise_session,$(1),$(2),trace)
	@touch $$@

$(NOISE_BUILD)/$(1)/$(2)/delay.done: $(NOISE_BUILD)/$(1)/$(2)/trace.done
	@rm -f $$@
	@python3 scripts/noise_report.py --scale-coupling 2 $(call noise_spef,$(1),$(2)) $(NOISE_BUILD)/$(1)/$(2)/late.spef \
	  $(NOISE_BUILD)/$(1)/$(2)/nets.tsv
	@python3 scripts/noise_report.py --scale-coupling 0 $(call noise_spef,$(1),$(2)) $(NOISE_BUILD)/$(1)/$(2)/early.spef \
	  $(NOISE_BUILD)/$(1)/$(2)/nets.tsv
	@$(call noise_session,$(1),$(2),delay)
	@rm $(NOISE_BUILD)/$(1)/$(2)/late.spef $(NOISE_BUILD)/$(1)/$(2)/early.spef
	@touch $$@
endef
$(foreach level,$(NOISE_LEVELS),$(foreach corner,$(NOISE_CORNERS) $(NOISE_ENVELOPE_CORNERS),$(eval $(call noise_level_corner,$(level),$(corner)))))

# the partition's input ports whose nets reach a clock or reset sink become sinks of the top
$(NOISE_BUILD)/hub_top/%/partition_ports.tsv: $(NOISE_BUILD)/hub_port/%/trace.done
	@mkdir -p $(dir $@)
	@awk -F'\t' '$$3 == "port" && $$8 == "input" && $$9 == 1 { print "hub_port\t" $$4 "\t" $$1 }' \
	  $(NOISE_BUILD)/hub_port/$*/nets.tsv | sort -u > $@.new
	@test -s $@.new || { echo "noise nets FAIL: no partition port reaches a sink"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

NOISE_DONE := $(foreach level,$(NOISE_LEVELS),$(foreach corner,$(NOISE_CORNERS),$(NOISE_BUILD)/$(level)/$(corner)/delay.done))
noise_corner_spec = $(1):$(NOISE_CELLS_$(1)):$(NOISE_BUILD)/hub_port/$(1):$(call noise_spef,hub_port,$(1)):$(NOISE_BUILD)/hub_top/$(1):$(call noise_spef,hub_top,$(1))
NOISE_REPORT_ARGS = $(foreach corner,$(NOISE_CORNERS),--corner $(call noise_corner_spec,$(corner))) \
  --port-driver $(NOISE_PORT_DRIVER) --margin $(NOISE_MARGIN)
NOISE_ENVELOPE_DONE := $(foreach level,$(NOISE_LEVELS),$(foreach corner,$(NOISE_ENVELOPE_CORNERS),$(NOISE_BUILD)/$(level)/$(corner)/delay.done))
NOISE_ENVELOPE_ARGS = $(foreach corner,$(NOISE_ENVELOPE_CORNERS),--corner $(call noise_corner_spec,$(corner))) \
  --port-driver $(NOISE_PORT_DRIVER) --margin $(NOISE_MARGIN)

.PHONY: noise-report noise-sessions noise-report-selftest noise-correlation noise-envelope noise-spef-check
noise-sessions: $(NOISE_DONE)

noise-report:
	$(MAKE) --no-print-directory -j $(NOISE_JOBS) noise-sessions
	python3 scripts/noise_report.py $(NOISE_REPORT_ARGS) --out $(NOISE_BUILD)/noise_report.txt \
	  --sinks $(NOISE_BUILD)/sinks.tsv

# the same analysis with the kit's maximum and minimum rules, as figures only: its verdict is
# written to the report and the target passes once every session ran
noise-envelope:
	$(MAKE) --no-print-directory -j $(NOISE_JOBS) $(NOISE_ENVELOPE_DONE)
	python3 scripts/noise_report.py $(NOISE_ENVELOPE_ARGS) --out $(NOISE_BUILD)/noise_envelope.txt \
	  --sinks $(NOISE_BUILD)/envelope_sinks.tsv > $(NOISE_BUILD)/noise_envelope.log 2>&1; test $$? -le 1
	grep -E '^NOISE REPORT (PASS|FAIL)' $(NOISE_BUILD)/noise_envelope.txt

# the check must fail with every holding strength cut to a tenth, and stop on a driver that it has no
# table for; both on the flow's own extraction alone
NOISE_SELFTEST := $(NOISE_BUILD)/selftest
NOISE_SELFTEST_ARGS = --corner $(call noise_corner_spec,typical) --port-driver $(NOISE_PORT_DRIVER) --margin $(NOISE_MARGIN)
noise-report-selftest:
	$(MAKE) --no-print-directory -j $(NOISE_JOBS) $(NOISE_BUILD)/hub_port/typical/delay.done $(NOISE_BUILD)/hub_top/typical/delay.done
	rm -rf $(NOISE_SELFTEST)
	mkdir -p $(NOISE_SELFTEST)
	python3 scripts/noise_report.py $(NOISE_SELFTEST_ARGS) --weaken 10 --out $(NOISE_SELFTEST)/weak.txt \
	  > $(NOISE_SELFTEST)/weak.log 2>&1; test $$? = 1
	grep 'NOISE REPORT FAIL: [0-9]* sinks over their limit' $(NOISE_SELFTEST)/weak.txt
	grep -v '^driver,sg13g2_buf_16,' $(NOISE_CELLS_typical) > $(NOISE_SELFTEST)/cells_typical.csv
	python3 scripts/noise_report.py $(subst $(NOISE_CELLS_typical),$(NOISE_SELFTEST)/cells_typical.csv,$(NOISE_SELFTEST_ARGS)) \
	  --out $(NOISE_SELFTEST)/no_driver.txt > $(NOISE_SELFTEST)/no_driver.log 2>&1; test $$? = 2
	grep 'ERROR: no holding table for sg13g2_buf_16' $(NOISE_SELFTEST)/no_driver.txt
	@echo "the noise report fails on weakened drivers and stops on a driver without a table"

# the whole-net simulator's rule for coupling capacitors, on both levels' parasitics, and its
# failure on a copy with one aggressor node renamed
noise-spef-check: $(NOISE_INPUTS)/hub_port.spef $(NOISE_INPUTS)/hub_top.spef
	python3 scripts/spef_coupling_check.py $^
	python3 scripts/spef_coupling_check.py --selftest $(NOISE_INPUTS)/hub_port.spef

# estimates against full simulation of whole nets, written to the run record's table
NOISE_CORRELATION_NETS ?= 2
noise-correlation:
	$(MAKE) --no-print-directory -j $(NOISE_JOBS) noise-sessions
	python3 scripts/noise_report.py $(NOISE_REPORT_ARGS) --out $(NOISE_BUILD)/noise_report.txt \
	  --sinks $(NOISE_BUILD)/sinks.tsv > $(NOISE_BUILD)/noise_report.log 2>&1; test $$? -le 1
	python3 scripts/noise_correlation.py --sinks $(NOISE_BUILD)/sinks.tsv $(NOISE_REPORT_ARGS) \
	  --per-class $(NOISE_CORRELATION_NETS) --simulated-corners slow_flow,fast_flow,typical --work $(NOISE_BUILD)/correlation \
	  --jobs $(THREADS) \
	  --out runs/noise_correlation.rst

# flat hold into the partitions under the coupling bound above, each level's extraction scaled on
# its own traced nets and the nets across the partition pins joined again from the scaled halves
FLAT_NOISE_BUILD ?= $(BUILD)/flat_noise
FLAT_NOISE_CORNERS ?= fast slow
FLAT_NOISE_JOBS ?= 4
FLAT_NOISE_HOLD_LIMIT ?= 0.0
flat_noise_traced_fast := fast_flow
flat_noise_traced_slow := slow_flow
FLAT_NOISE_TRACED := $(sort $(foreach corner,$(FLAT_NOISE_CORNERS),$(flat_noise_traced_$(corner))))

FLAT_NOISE_INPUTS := $(FLAT_NOISE_BUILD)/inputs
FLAT_NOISE_SOURCES := hub_top.v=$(PNR_BUILD)/hub_top/6_final.v hub_port.v=$(PNR_BUILD)/hub_port/6_final.v

$(FLAT_NOISE_INPUTS)/%.v: FORCE
	@mkdir -p $(FLAT_NOISE_INPUTS)
	@source=$(patsubst $*.v=%,%,$(filter $*.v=%,$(FLAT_NOISE_SOURCES))); \
	  test -s "$$source" || { echo "flat noise hold: $$source is missing"; exit 1; }; \
	  cmp -s "$$source" $@ || { cp "$$source" $@; echo "copied $$source"; }

# one set of parasitics: $(1) folder, $(2) factor on the traced nets' coupling, none for the flow's
# own extraction, $(3) traced session
define flat_noise_set
$(1)/hub_top.spef $(1)/hub_port.spef: $(1)/%.spef: $(NOISE_INPUTS)/%.spef \
    $(if $(2),$(NOISE_BUILD)/%/$(3)/trace.done scripts/noise_report.py)
	@mkdir -p $(1)
	$(if $(2),python3 scripts/noise_report.py --scale-coupling $(2) $$< $$@ $(NOISE_BUILD)/$$*/$(3)/nets.tsv,cp $$< $$@)

$(1)/boundary.spef: $(1)/hub_top.spef $(1)/hub_port.spef scripts/flat_boundary_spef.py
	python3 scripts/flat_boundary_spef.py --top $(1)/hub_top.spef --block $(1)/hub_port.spef \
	  $(addprefix --instance ,$(FLAT_INSTANCES)) --out $$@
endef
$(eval $(call flat_noise_set,$(FLAT_NOISE_BUILD)/plain))
$(foreach traced,$(FLAT_NOISE_TRACED),$(eval $(call flat_noise_set,$(FLAT_NOISE_BUILD)/$(traced)/late,2,$(traced))))
$(foreach traced,$(FLAT_NOISE_TRACED),$(eval $(call flat_noise_set,$(FLAT_NOISE_BUILD)/$(traced)/early,0,$(traced))))

# early and late folders of each kind: the plain sessions time the flow's extraction for comparison
flat_noise_folders_plain = $(FLAT_NOISE_BUILD)/plain $(FLAT_NOISE_BUILD)/plain
flat_noise_folders_bounded = $(FLAT_NOISE_BUILD)/$(flat_noise_traced_$(1))/early $(FLAT_NOISE_BUILD)/$(flat_noise_traced_$(1))/late

# one session: $(1) corner, $(2) output folder, $(3) early and late parasitics folders
flat_noise_session = FLAT_NOISE_CORNER=$(1) FLAT_NOISE_OUT=$(2) FLAT_NOISE_EARLY=$(word 1,$(3)) \
  FLAT_NOISE_LATE=$(word 2,$(3)) FLAT_NOISE_TOP_NETLIST=$(FLAT_NOISE_INPUTS)/hub_top.v \
  FLAT_NOISE_BLOCK_NETLIST=$(FLAT_NOISE_INPUTS)/hub_port.v FLAT_NOISE_BLOCK_MASTER=hub_port \
  FLAT_NOISE_SDC="constraints/hub_top.func.sdc constraints/hub_top.flat.sdc" FLAT_NOISE_LIBS="$(FLAT_LIBS_$(1))" \
  $(FLAT_STA) scripts/flat_noise_hold.tcl

# the exit code is kept beside the figures, so that every session reports before the target fails
define flat_noise_run
$(FLAT_NOISE_BUILD)/$(1)_$(2)/status: $(addprefix $(FLAT_NOISE_INPUTS)/,hub_top.v hub_port.v) \
    $(foreach folder,$(call flat_noise_folders_$(1),$(2)),$(addprefix $(folder)/,hub_top.spef hub_port.spef boundary.spef)) \
    scripts/flat_noise_hold.tcl constraints/hub_top.func.sdc constraints/hub_top.sdc constraints/hub_top.flat.sdc \
    $(SIGNOFF_SDC_DIR)/sdc.tcl
	@rm -rf $(FLAT_NOISE_BUILD)/$(1)_$(2)
	@mkdir -p $(FLAT_NOISE_BUILD)/$(1)_$(2)
	@echo "flat noise hold $(1) $(2)"
	@$(call flat_noise_session,$(2),$(FLAT_NOISE_BUILD)/$(1)_$(2),$(call flat_noise_folders_$(1),$(2))) \
	  > $(FLAT_NOISE_BUILD)/$(1)_$(2)/session.log 2>&1; echo $$$$? > $$@
endef
$(foreach kind,plain bounded,$(foreach corner,$(FLAT_NOISE_CORNERS),$(eval $(call flat_noise_run,$(kind),$(corner)))))

FLAT_NOISE_STATUS := $(foreach kind,plain bounded,$(foreach corner,$(FLAT_NOISE_CORNERS),$(FLAT_NOISE_BUILD)/$(kind)_$(corner)/status))
FLAT_NOISE_ARGS = --build $(FLAT_NOISE_BUILD) $(addprefix --corner ,$(FLAT_NOISE_CORNERS))

.PHONY: flat-noise-hold flat-noise-sessions flat-noise-hold-selftest
flat-noise-sessions: $(FLAT_NOISE_STATUS)

flat-noise-hold:
	$(MAKE) --no-print-directory -j $(FLAT_NOISE_JOBS) flat-noise-sessions
	python3 scripts/flat_noise_hold.py $(FLAT_NOISE_ARGS) --limit $(FLAT_NOISE_HOLD_LIMIT) \
	  --out $(FLAT_NOISE_BUILD)/flat_noise_hold.txt

# the check must fail on a limit of 1 ns, stop on a session without its parasitics, and stop when the
# bounded session's parasitics carry no bound
FLAT_NOISE_SELFTEST := $(FLAT_NOISE_BUILD)/selftest
flat-noise-hold-selftest:
	$(MAKE) --no-print-directory -j $(FLAT_NOISE_JOBS) flat-noise-sessions
	rm -rf $(FLAT_NOISE_SELFTEST)
	mkdir -p $(FLAT_NOISE_SELFTEST)/unbounded
	python3 scripts/flat_noise_hold.py $(FLAT_NOISE_ARGS) --limit 1.0 --out $(FLAT_NOISE_SELFTEST)/tight.txt \
	  > $(FLAT_NOISE_SELFTEST)/tight.log 2>&1; test $$? = 1
	grep 'FLAT NOISE HOLD FAIL: .*crossing_worst_ns' $(FLAT_NOISE_SELFTEST)/tight.txt
	$(call flat_noise_session,fast,$(FLAT_NOISE_SELFTEST)/missing,$(FLAT_NOISE_SELFTEST)/none $(FLAT_NOISE_SELFTEST)/none) \
	  > $(FLAT_NOISE_SELFTEST)/missing.log 2>&1; test $$? = 2
	grep 'FLAT NOISE HOLD ERROR: input .*/none/hub_top.spef is missing' $(FLAT_NOISE_SELFTEST)/missing.log
	cp -r $(FLAT_NOISE_BUILD)/plain_fast $(FLAT_NOISE_SELFTEST)/unbounded/plain_fast
	cp -r $(FLAT_NOISE_BUILD)/plain_fast $(FLAT_NOISE_SELFTEST)/unbounded/bounded_fast
	python3 scripts/flat_noise_hold.py --build $(FLAT_NOISE_SELFTEST)/unbounded --corner fast \
	  --out $(FLAT_NOISE_SELFTEST)/unbounded.txt > $(FLAT_NOISE_SELFTEST)/unbounded.log 2>&1; test $$? = 2
	grep 'ERROR: .*bound_ratio_.* carry no bound' $(FLAT_NOISE_SELFTEST)/unbounded.txt
	@echo "flat noise hold fails on a 1 ns limit and stops on missing parasitics and on parasitics without the bound"
