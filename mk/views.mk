# the hand-off views against the routed block and against each other

VIEWS ?= $(BUILD)/handoff
VIEWS_ODB ?= $(BUILD)/6_final.odb
VIEW_CHECKS = $(BUILD)/checks/views
VIEW_CHECK_CORNERS = ss tt ff
PYTHON_EXE ?= python3

VIEW_CHECK_TARGETS = check-views check-lef-pins check-liberty-views check-mode-sdc check-cases-views
.PHONY: $(VIEW_CHECK_TARGETS)

# every session of these checks reads a whole routed block, one at a time
$(VIEW_CHECK_TARGETS): THREADS = 4

check-views:
	@failed=""; \
	for step in check-lef-pins check-liberty-views check-mode-sdc; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi; \
	echo "check-views: every step passed"

# pins of the abstract against the routed DEF and the GDS, and its obstructions
check-lef-pins: $(MACRO_LEFS)
	mkdir -p $(VIEW_CHECKS)
	LEF=$(VIEWS)/$(DESIGN).lef DEF=$(VIEWS)/$(DESIGN).def GDS=$(VIEWS)/$(DESIGN).gds SETTINGS=$(FLOW)/setup.tcl \
	  MACRO_LEFS="$(MACRO_LEFS)" $(PYTHON_EXE) scripts/check_lef_pins.py 2>&1 | tee $(VIEW_CHECKS)/lef_pins.log

# port slacks of the flat block against its Liberty view in a wrapper, under the same
# port budgets, one corner to a session
check-liberty-views: $(MACRO_LIBS) $(MACRO_LEFS)
	mkdir -p $(VIEW_CHECKS)
	@failed=""; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	  log=$(VIEW_CHECKS)/liberty_views_$$corner.log; \
	  { $(STAGE_ENV) CORNER=$$corner STEP=flat HANDOFF_DIR=$(VIEWS) ODB=$(VIEWS_ODB) WORK_DIR=$(VIEW_CHECKS)/liberty_views \
	      $(PNR_RUN) scripts/check_liberty_views.tcl && \
	    $(STAGE_ENV) CORNER=$$corner STEP=wrapper HANDOFF_DIR=$(VIEWS) WORK_DIR=$(VIEW_CHECKS)/liberty_views \
	      $(PNR_RUN) scripts/check_liberty_views.tcl; } > $$log 2>&1 || failed="$$failed $$corner"; \
	  grep -E '^(PASS|FAIL|OPEN|liberty_views:)' $$log || { echo "liberty_views: no verdict at $$corner, see $$log"; failed="$$failed $$corner"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "check-liberty-views: failed at$$failed"; exit 1; fi

# each mode's constraints on the delivered netlist
check-mode-sdc: $(MACRO_LIBS) $(MACRO_LEFS)
	mkdir -p $(VIEW_CHECKS)
	@failed=""; \
	for mode in $(MODES); do \
	  log=$(VIEW_CHECKS)/mode_sdc_$$mode.log; \
	  $(STAGE_ENV) MODE=$$mode HANDOFF_DIR=$(VIEWS) LOG=$(VIEW_CHECKS)/mode_sdc_$$mode.read.log \
	    $(PNR_RUN) scripts/check_mode_sdc.tcl > $$log 2>&1 || failed="$$failed $$mode"; \
	  grep -E '^(PASS|FAIL|OPEN|mode_sdc:)' $$log || { echo "mode_sdc: no verdict for $$mode, see $$log"; failed="$$failed $$mode"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "check-mode-sdc: failed for$$failed"; exit 1; fi

# each view check fails on its bad inputs
check-cases-views: $(MACRO_LIBS) $(MACRO_LEFS)
	$(STAGE_ENV) HANDOFF_DIR=$(VIEWS) ODB=$(VIEWS_ODB) PNR_RUN="$(PNR_RUN)" PYTHON_EXE=$(PYTHON_EXE) scripts/run_cases.sh views

# The hand-off views against those of another release, built from its commit into
# REFERENCE_VIEWS: the abstract, and each timing arc that moved.
.PHONY: view-diff

view-diff: views
	@test -n "$(REFERENCE_VIEWS)" || { echo "view-diff: set REFERENCE_VIEWS to the other release's hand-off folder"; exit 1; }
	@echo "LEF:"; python3 scripts/compare_lef_pins.py $(REFERENCE_VIEWS)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef
	@for corner in $(VIEW_CORNERS); do \
	  echo "Liberty $$corner:"; \
	  python3 scripts/compare_liberty.py $(REFERENCE_VIEWS)/$(DESIGN)_$$corner.lib $(HANDOFF)/$(DESIGN)_$$corner.lib; \
	done
