# reset tables of the reset and restart document, from the reset reports of a layout build
RESET_TABLES_BUILD ?= $(PNR_BUILD)
RESET_TABLES_PORT_STAGE ?= 6_final
RESET_TABLES_TOP_STAGE ?= 6_final
RESET_TABLES_REPORTS := hub_port=$(RESET_TABLES_BUILD)/hub_port/reports/reset_$(RESET_TABLES_PORT_STAGE).txt \
  hub_top=$(RESET_TABLES_BUILD)/hub_top/reports/reset_$(RESET_TABLES_TOP_STAGE).txt

# the reports are read as they stand, so that the tables never start a layout stage
.PHONY: reset-tables
reset-tables:
	python3 scripts/reset_tables.py $(addprefix --report ,$(RESET_TABLES_REPORTS)) --out doc/reset_tables.rst
