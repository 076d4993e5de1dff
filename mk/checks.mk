# sign-off runs and the project's own checks

DESIGN ?= alrakis_tha
BUILD ?= build/$(DESIGN)
FLOW ?= flow/$(DESIGN)

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CHECKS = build/checks
PLACED_DEF ?= $(BUILD)/3_place.def
ROUTED_DEF ?= $(BUILD)/6_final.def
ROUTED_NETLIST ?= $(BUILD)/6_final.v
CLOCK_SCHEDULE ?= $(FLOW)/clock_schedule.csv
SLOW_SPEF ?= build/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef
LAYOUT_SHELL = openroad -no_init -no_splash -threads 4 -exit

# the flow stage that CI reaches, until the block first routes
CI_FLOW_TARGET ?= eco
CI_EQUIVALENCE_TARGET ?= equivalence

.PHONY: check-routed check-antennas check-cases-routed-drc ci signoff-checks signoff-sources signoff-early check-floorplan check-reset-states \
        check-reset-states-netlist check-clock-tree check-hold-buffers hold-classes check-scan-shift \
        check-cases-placed check-cases-routed power-split setup-paths

# every step runs, and the first failures are named at the end
CI_STEPS = signoff-sources check-bench-runs check-cases-bench $(CI_FLOW_TARGET) signoff-early $(CI_EQUIVALENCE_TARGET) \
           check-floorplan check-spares check-cases-spares check-reset-states check-cases-placed check-routed check-antennas check-cases-routed-drc

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/sources

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# floorplan, pins and scan chains of the placed design against the targets
check-floorplan: $(PLACED_DEF)
	mkdir -p $(CHECKS)
	DEF=$(PLACED_DEF) SETTINGS=$(FLOW)/setup.tcl CHAINS_OUT=$(CHECKS)/placed_chains.txt \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl

# control outputs known after reset, on the RTL and on the routed netlist
check-reset-states:
	scripts/check_reset_states.sh

check-reset-states-netlist: $(ROUTED_NETLIST)
	OUT=$(CHECKS)/reset_states_netlist scripts/check_reset_states.sh $(ROUTED_NETLIST)

# insertion delay, skew and the schedule at the slow corner, on sign-off's parasitics
check-clock-tree: $(ROUTED_DEF) $(SLOW_SPEF) $(CLOCK_SCHEDULE)
	DEF=$(ROUTED_DEF) SPEF=$(SLOW_SPEF) SDC=constraints/func.sdc SCHEDULE=$(CLOCK_SCHEDULE) \
	  $(LAYOUT_SHELL) scripts/check_clock_tree.tcl

check-hold-buffers: $(ROUTED_DEF)
	DEF=$(ROUTED_DEF) $(LAYOUT_SHELL) scripts/check_hold_buffers.tcl

# hold cells by the register pin behind them, for the run records
hold-classes: $(ROUTED_DEF)
	DEF=$(ROUTED_DEF) MACRO_LEFS="$(MACRO_LEFS)" $(LAYOUT_SHELL) scripts/hold_classes.tcl

# every chain of the routed netlist flushed in the shift mode
check-scan-shift: $(ROUTED_DEF) $(ROUTED_NETLIST)
	mkdir -p $(CHECKS)
	DEF=$(ROUTED_DEF) CHAINS_OUT=$(CHECKS)/routed_chains.txt $(LAYOUT_SHELL) scripts/list_chains.tcl
	OUT=$(CHECKS)/scan_shift scripts/check_scan_shift.sh $(ROUTED_NETLIST) $(CHECKS)/routed_chains.txt

# each own check fails on its bad inputs
check-cases-placed:
	PLACED_DEF=$(PLACED_DEF) SETTINGS=$(FLOW)/setup.tcl scripts/run_cases.sh placed

check-cases-routed:
	ROUTED_DEF=$(ROUTED_DEF) SLOW_SPEF=$(SLOW_SPEF) CLOCK_SCHEDULE=$(CLOCK_SCHEDULE) scripts/run_cases.sh routed

# the whole sign-off run on the finished layout, then the checks it leaves to the project
signoff-checks:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) || failed=" signoff"; \
	for step in check-floorplan check-clock-tree check-hold-buffers check-reset-states \
	            check-reset-states-netlist check-scan-shift check-routed check-antennas check-cases-placed \
	            check-cases-routed check-views check-cases-views check-bench-runs check-cases-bench; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory SPARES_DEF=$(ROUTED_DEF) check-spares || failed="$$failed check-spares"; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: every step passed"

# the routed database that the flow hands on: legal placement, supplies, no unrouted
# net, no router DRC marker, and setup and hold at ss and ff unless listed as open
ROUTED_STAGE ?= 5_1_eco

check-routed: $(BUILD)/$(ROUTED_STAGE).odb
	$(STAGE_ENV) ROUTED_STAGE=$(ROUTED_STAGE) $(PNR_RUN) scripts/check_routed.tcl

# Antennas of the routed layout as OpenROAD reads them from the DEF. The router's own
# check credited a memory input's net with its driver and passed a met4 run that this
# check, like sign-off's, judges against the memory's gate alone.
check-antennas: $(BUILD)/$(ROUTED_STAGE).odb $(MACRO_LEFS)
	mkdir -p $(CHECKS)
	DEF=$(BUILD)/$(ROUTED_STAGE).def REPORT=$(CHECKS)/antennas.rpt MACRO_LEFS="$(MACRO_LEFS)" \
	  $(LAYOUT_SHELL) scripts/check_antennas.tcl

# the routed check fails on a routing report with one marker, and without parasitics
check-cases-routed-drc: $(BUILD)/$(ROUTED_STAGE).odb
	mkdir -p $(CHECKS)/cases
	if $(STAGE_ENV) ROUTED_STAGE=$(ROUTED_STAGE) DRC_REPORT=tests/cases/routed_drc_marker.rpt \
	  $(PNR_RUN) scripts/check_routed.tcl > $(CHECKS)/cases/routed_drc_marker.log 2>&1; then \
	  echo "case routed_drc_marker: the check passed on a bad input"; exit 1; fi
	grep -m1 "FAIL drc" $(CHECKS)/cases/routed_drc_marker.log
	if $(STAGE_ENV) ROUTED_STAGE=$(ROUTED_STAGE) SPEF_PREFIX=tests/cases/no_such_stage \
	  $(PNR_RUN) scripts/check_routed.tcl > $(CHECKS)/cases/routed_no_parasitics.log 2>&1; then \
	  echo "case routed_no_parasitics: the check passed on a bad input"; exit 1; fi
	grep -m1 "FAIL parasitics" $(CHECKS)/cases/routed_no_parasitics.log

# Power of the routed layout by part of the tree, from sign-off's power run of the whole
# build (its activity, parasitics and table), and the setup paths at ss by endpoint
# class. Figures for the Clock schedule; neither is a check.
SIGNOFF_POWER = build/signoff/power
POWER_SPLIT = build/power_split

$(SIGNOFF_POWER)/power/instances.tsv: $(ROUTED_DEF) $(BUILD)/1_synth.v
	signoff run $(SIGNOFF_CONFIG) --only power --out $(SIGNOFF_POWER)

power-split: $(SIGNOFF_POWER)/power/instances.tsv
	mkdir -p $(POWER_SPLIT)
	DEF=$(ROUTED_DEF) SPEF=$(SIGNOFF_POWER)/parasitics/tt_025C_1v80.spef ACTIVITY=$(SIGNOFF_POWER)/activity/activity.tcl \
	  INSTANCES=$< REPORT=$(POWER_SPLIT)/power.txt SINKS=$(POWER_SPLIT)/sinks.txt \
	  MACRO_LIBS="$(SIGNOFF_POWER)/power/macro0.lib $(SIGNOFF_POWER)/power/macro1.lib" MACRO_LEFS="$(MACRO_LEFS)" \
	  $(LAYOUT_SHELL) scripts/power_split.tcl
	python3 scripts/clock_floor.py $(POWER_SPLIT)/sinks.txt 0.000153 104 >> $(POWER_SPLIT)/power.txt
	cat $(POWER_SPLIT)/power.txt

setup-paths: $(SLOW_SPEF)
	mkdir -p $(POWER_SPLIT)
	DEF=$(ROUTED_DEF) SPEF=$(SLOW_SPEF) REPORT=$(POWER_SPLIT)/setup_paths.txt MACRO_LIBS="$(MACRO_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  $(LAYOUT_SHELL) scripts/setup_paths.tcl
	cat $(POWER_SPLIT)/setup_paths.txt
