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

# the ECO's own build, on release 1.1's routed databases, which make builds from the committed flow
ECO_BUILD ?= $(BUILD)/eco
ECO_BASE ?= $(PNR_BUILD)

# synthesis of the patched RTL, as for the base level: $(1) level, $(2) black boxes, $(3) their
# timing views, which give the directions of their pins
define eco_synth_level
$(1)_ECO_SYNTH := $(ECO_BUILD)/$(1)/synth
$(1)_ECO_SOURCES = $$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$$($(1)_SOURCES))

$$($(1)_ECO_SYNTH)/inputs.sha: eco-src FORCE
	$$(call content_stamp,$$@,$$($(1)_ECO_SOURCES) $$(filter-out $$($(1)_SOURCES),$$($(1)_SYNTH_INPUTS)),echo boxes $(2); $(TOOL_VERSIONS))

$$($(1)_ECO_SYNTH)/$(1).v: $$($(1)_ECO_SYNTH)/inputs.sha
	rm -rf $$($(1)_ECO_SYNTH)/stages
	printf '%s\n' $$($(1)_ECO_SOURCES) > $$($(1)_ECO_SYNTH)/sources.txt
	$$(call synth_command,$(1),$$($(1)_ECO_SYNTH),$$($(1)_ECO_SYNTH)/sources.txt,$(2))
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $$($(1)_ECO_SYNTH)/synth.log

# registers whose next state, reset or clock changed against the base level's synthesis, and
# their new fan-in cones mapped onto the kinds of the spare cells
$(1)_ECO_CONES := $(ECO_BUILD)/$(1)/cones

$$($(1)_ECO_CONES)/inputs.sha: $$($(1)_ECO_SYNTH)/$(1).v $(ECO_BASE)/$(1)/synth/$(1).v $(3) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) scripts/eco_cones.py flow/$(1)/settings.tcl tools/tools.mk,$(TOOL_VERSIONS))

$$($(1)_ECO_CONES)/eco.json: $$($(1)_ECO_CONES)/inputs.sha
	python3 scripts/eco_cones.py --old $(ECO_BASE)/$(1)/synth/$(1).v --new $$($(1)_ECO_SYNTH)/$(1).v \
	  $$(addprefix --lib ,$(SLOW_LIBS) $(3)) --top $(1) --out $$($(1)_ECO_CONES) > $$($(1)_ECO_CONES)/cones.log 2>&1 \
	  || { cat $$($(1)_ECO_CONES)/cones.log; exit 1; }
	cat $$($(1)_ECO_CONES)/cones.log
	$$(call eco_map_command,$$($(1)_ECO_CONES)/cone.v,$$($(1)_ECO_CONES)/mapped.v,$$(shell sed -n '/SPARE_CLUSTER/,/}/p' \
	  flow/$(1)/settings.tcl | grep -o 'sg13g2_[a-z0-9_]*' | grep -v dfrbp) sg13g2_tiehi sg13g2_tielo)
	python3 scripts/eco_cones.py --plan $$($(1)_ECO_CONES) > $$($(1)_ECO_CONES)/plan.log 2>&1 \
	  || { cat $$($(1)_ECO_CONES)/plan.log; exit 1; }
	cat $$($(1)_ECO_CONES)/plan.log

.PHONY: $(1)-eco-synth $(1)-eco-cones
$(1)-eco-synth: $$($(1)_ECO_SYNTH)/$(1).v
$(1)-eco-cones: $$($(1)_ECO_CONES)/eco.json
endef

$(eval $(call eco_synth_level,hub_port,))
$(eval $(call eco_synth_level,hub_top,hub_port,$(ECO_BASE)/hub_port/hub_port_slow.lib))

# the ECO's layout of one level, each stage redone when its inputs' content changes:
# $(1) level, $(2) constraints, $(3) extra inputs
ECO_SPARE_REACH ?= 200
define eco_level
$(1)_ECO_OUT := $(ECO_BUILD)/$(1)
$(1)_ECO_STAMPS := $(ECO_BUILD)/$(1)/stamps
$(1)_ECO_ENV := LEVEL=$(1) PNR_OUT=$$($(1)_ECO_OUT) FLOW_DIR=$(CURDIR)/flow NETLIST=$$($(1)_ECO_SYNTH)/$(1).v \
  SDC_FILE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(PNR_THREADS) PNR_BUILD=$(ECO_BUILD) \
  ECO_START=$(ECO_BASE)/$(1)/6_final.odb ECO_PLAN=$$($(1)_ECO_CONES)/eco_plan.tcl ECO_SPARE_REACH=$(ECO_SPARE_REACH)
$(1)_ECO_LEFS := $$(subst $(PNR_BUILD)/,$(ECO_BUILD)/,$$($(1)_LEFS))
$(1)_ECO_GDS := $$(subst $(PNR_BUILD)/,$(ECO_BUILD)/,$$($(1)_GDS))

eco_run_$(1) = mkdir -p $$($(1)_ECO_OUT)/logs $$($(1)_ECO_OUT)/reports && \
  $$($(1)_ECO_ENV) $(PNR) flow/common/$$(1) > $$($(1)_ECO_OUT)/logs/$$(2).log 2>&1 || { tail -20 $$($(1)_ECO_OUT)/logs/$$(2).log; exit 1; }

# the cones on the spares, and the touched nets routed again
$$($(1)_ECO_STAMPS)/eco_route.sha: $(ECO_BASE)/$(1)/6_final.odb $$($(1)_ECO_CONES)/eco.json $$($(1)_ECO_CONES)/eco_plan.tcl $$($(1)_COMMON) \
    flow/common/eco_patch.tcl $(3) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),echo $$($(1)_ECO_ENV); $(PNR) -version)
$$($(1)_ECO_OUT)/5_2_route.odb: $$($(1)_ECO_STAMPS)/eco_route.sha
	$$(call eco_run_$(1),eco_patch.tcl,eco_route)

# extraction, netlist and DEF as in the base flow's last stage
$$($(1)_ECO_STAMPS)/6_final.sha: $$($(1)_ECO_OUT)/5_2_route.odb $$($(1)_COMMON) flow/common/final.tcl FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),echo $$($(1)_ECO_ENV); $(PNR) -version)
$$($(1)_ECO_OUT)/6_final.odb: $$($(1)_ECO_STAMPS)/6_final.sha
	$$(call eco_run_$(1),final.tcl,6_final)
$$($(1)_ECO_OUT)/6_final.def $$($(1)_ECO_OUT)/6_final.v $$($(1)_ECO_OUT)/6_final.spef: $$($(1)_ECO_OUT)/6_final.odb ;

$$($(1)_ECO_STAMPS)/gds.sha: $$($(1)_ECO_OUT)/6_final.def $$($(1)_ECO_GDS) $$($(1)_ECO_LEFS) scripts/def2gds.py FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),true)
$$($(1)_ECO_OUT)/6_final.gds: $$($(1)_ECO_STAMPS)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py --def $$($(1)_ECO_OUT)/6_final.def --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $$(addprefix --lef ,$$($(1)_ECO_LEFS)) \
	  $$(addprefix --gds ,$$($(1)_ECO_GDS)) --out $$@ > $$($(1)_ECO_OUT)/logs/gds.log 2>&1 \
	  || { tail -20 $$($(1)_ECO_OUT)/logs/gds.log; exit 1; }
	tail -1 $$($(1)_ECO_OUT)/logs/gds.log

$$($(1)_ECO_OUT)/final.def: $$($(1)_ECO_OUT)/6_final.def
	cp $$< $$@
$$($(1)_ECO_OUT)/final.gds: $$($(1)_ECO_OUT)/6_final.gds
	cp $$< $$@
$$($(1)_ECO_OUT)/final.v: $$($(1)_ECO_OUT)/6_final.v
	cp $$< $$@
$$($(1)_ECO_OUT)/$(1).pins.txt: $$($(1)_ECO_OUT)/6_final.def scripts/pin_order.py
	python3 scripts/pin_order.py --def $$($(1)_ECO_OUT)/6_final.def --out $$@

# no net outside the change was rerouted, and no cell or supply wire moved
$$($(1)_ECO_OUT)/reports/eco_route_check.txt: $$($(1)_ECO_OUT)/6_final.def $(ECO_BASE)/$(1)/6_final.def \
    scripts/eco_route_check.py
	python3 scripts/eco_route_check.py --start $(ECO_BASE)/$(1)/6_final.def --final $$($(1)_ECO_OUT)/6_final.def \
	  --touched $$($(1)_ECO_OUT)/reports/eco_nets.txt --report $$@ || { rm -f $$@; exit 1; }

# the base level's start database as DEF, for the frozen check
$$($(1)_ECO_OUT)/start.def: $(ECO_BASE)/$(1)/6_final.def
	mkdir -p $$(dir $$@)
	cp $$< $$@

.PHONY: $(1)-eco $(1)-eco-signoff-files
$(1)-eco: $$($(1)_ECO_OUT)/6_final.gds
$(1)-eco-signoff-files: $$($(1)_ECO_OUT)/final.def $$($(1)_ECO_OUT)/final.gds $$($(1)_ECO_OUT)/final.v \
  $$($(1)_ECO_OUT)/$(1).pins.txt $$($(1)_ECO_OUT)/start.def $$($(1)_ECO_OUT)/reports/eco_route_check.txt
endef

$(eval $(call eco_level,hub_port,$(HUB_PORT_SDC),))

# the partition's new abstract and timing views, one corner a session, before the top's ECO reads them
HUB_PORT_ECO_VIEWS := $(ECO_BUILD)/hub_port/hub_port.lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/hub_port/hub_port_$(corner).lib)
$(hub_port_ECO_STAMPS)/views.sha: $(ECO_BUILD)/hub_port/6_final.odb $(ECO_BUILD)/hub_port/6_final.spef \
    $(hub_port_COMMON) flow/common/abstract.tcl FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),echo $(hub_port_ECO_ENV); $(PNR) -version)
$(HUB_PORT_ECO_VIEWS) &: $(hub_port_ECO_STAMPS)/views.sha
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(hub_port_ECO_ENV) $(PNR) flow/common/abstract.tcl > $(ECO_BUILD)/hub_port/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/hub_port/logs/views_$$corner.log; exit 1; }; \
	done

.PHONY: hub_port-eco-abstract
hub_port-eco-abstract: $(HUB_PORT_ECO_VIEWS)

$(eval $(call eco_level,hub_top,$(HUB_TOP_SDC),$(HUB_PORT_ECO_VIEWS)))
