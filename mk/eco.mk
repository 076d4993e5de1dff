# Inclusive cut of Release 1.3, made as an ECO on the routed database of Release 1.2.
# The patched sources, their netlist and the ECO layout are built under ECO_BUILD; the
# frozen flow and its database stay as they are.

ECO_NAME = inclusive_cut
ECO_DIR = eco/$(ECO_NAME)
ECO_BUILD = build/$(DESIGN)_$(ECO_NAME)
ECO_SRC ?= $(ECO_BUILD)/src
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_CONFIG = signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# the registers whose next state the patch changes, and whose fan-in cones the ECO replaces
ECO_REGISTERS = u_resolver.u_pair*.count*

.PHONY: eco-synth eco-layout eco-gds eco-views eco-handoff eco-signoff eco-signoff-checks eco-frozen-except

$(ECO_BUILD) $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_HANDOFF):
	mkdir -p $@

$(eval $(call stamp,eco_synth,$(ECO_DIR)/rtl.patch $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(KIT_FILES),$(SYNTH_VERSION) LANES=$(LANES) SDC=$(SDC_FILE)))
$(eval $(call stamp,eco_layout,$(ECO_DIR)/layout.tcl scripts/eco_cones.py $(FLOW_SETUP) $(FLOW)/extract.tcl,$(BUILD)/finish.stamp $(BUILD)/eco_synth.stamp,$(PNR_VERSION) $(EXTRACT_VERSION) $(ECO_REGISTERS)))

# the patched RTL through the same synthesis script and settings as the frozen netlist
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(BUILD)/eco_synth.stamp | $(ECO_SRC)/rtl $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(STAGE_ENV) OUT_DIR=$(ECO_BUILD) LANES=$(LANES) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL_FILES)" \
	  $(SYNTH_RUN) 2>&1 | tee $(ECO_BUILD)/logs/1_synth.log > /dev/null
	grep -E 'cells|area' $(ECO_BUILD)/reports/1_synth_results.txt

# fan-in cones of the changed registers in the patched netlist
$(ECO_BUILD)/cones.txt: $(ECO_BUILD)/1_synth.v scripts/eco_cones.py $(MACRO_LIBS)
	python3 scripts/eco_cones.py $< --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  $(addprefix --lib ,$(MACRO_LIBS)) $(addprefix --register ,$(ECO_REGISTERS)) --prefix eco_cut_ -o $@

# the cones copied into the routed database, the dead gates swept, the changed nets routed
ECO_FINAL_FILES = $(addprefix $(ECO_BUILD)/6_final,.def .v _pg.v) $(ECO_HANDOFF)/$(DESIGN).lef

eco-layout: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.odb $(ECO_FINAL_FILES) &: $(BUILD)/eco_layout.stamp $(BUILD)/6_final.odb $(ECO_BUILD)/cones.txt | $(ECO_HANDOFF)
	$(STAGE_ENV) BUILD_DIR=$(ECO_BUILD) BASE_DIR=$(BUILD) CONE_FILE=$(ECO_BUILD)/cones.txt HANDOFF_DIR=$(ECO_HANDOFF) \
	  EXTRACT_RUN="$(EXTRACT_RUN)" $(PNR_RUN) $(ECO_DIR)/layout.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_eco.log > /dev/null
	grep '^eco:' $(ECO_BUILD)/logs/6_eco.log

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(FLOW)/gds.py $(KIT_FILES)
	$(GDS_RUN) $(FLOW)/gds.py -rd technology_file=$(PLATFORM_DIR)/sky130hd.lyt -rd def_file=$< \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd gds_files="$(LAYOUT_GDS)" -rd gds_file=$(ECO_BUILD)/6_final.new.gds \
	  2>&1 | tee $(ECO_BUILD)/logs/6_gds.log
	mv $(ECO_BUILD)/6_final.new.gds $@

# hand-off views of the ECO layout, made as the frozen layout's are
ECO_TIMING_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(corner).lib $(ECO_HANDOFF)/$(DESIGN)_$(corner).spef)
ECO_MODE_SDCS = $(foreach mode,$(MODES),$(ECO_HANDOFF)/$(DESIGN)_$(mode).sdc)
ECO_LAYOUT_VIEWS = $(addprefix $(ECO_HANDOFF)/$(DESIGN),.gds .def .v _pg.v)
ECO_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(corner).spef)

eco-views: $(ECO_HANDOFF)/$(DESIGN).lef $(ECO_TIMING_VIEWS) $(ECO_MODE_SDCS)
eco-handoff: eco-views $(ECO_LAYOUT_VIEWS)

$(ECO_SPEFS) &: $(ECO_BUILD)/6_final.def $(FLOW)/extract.tcl | $(ECO_HANDOFF)
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< CORNERS="$(foreach corner,$(VIEW_CORNERS),$(firstword $(subst _, ,$(corner))))" \
	  $(foreach corner,$(VIEW_CORNERS),SPEF_$(firstword $(subst _, ,$(corner)))=$(ECO_HANDOFF)/$(DESIGN)_$(corner).spef) \
	  $(EXTRACT_RUN) $(FLOW)/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/views_extract.log > /dev/null

$(ECO_HANDOFF)/$(DESIGN)_%.lib: $(ECO_BUILD)/6_final.odb $(BUILD)/views.sdc $(ECO_HANDOFF)/$(DESIGN)_%.spef $(FLOW)/views.tcl
	$(STAGE_ENV) BUILD_DIR=$(ECO_BUILD) CORNER=$(firstword $(subst _, ,$*)) HANDOFF_DIR=$(ECO_HANDOFF) VIEW_SDC=$(BUILD)/views.sdc \
	  $(PNR_RUN) $(FLOW)/views.tcl 2>&1 | tee $(ECO_BUILD)/logs/views_$*.log > /dev/null

$(ECO_HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(ECO_HANDOFF)/$(DESIGN)_ss_100C_1v60.spef $(FLOW)/mode_sdc.tcl
	$(STAGE_ENV) BUILD_DIR=$(ECO_BUILD) SDC_FILE=$< SPEF_FILE=$(ECO_HANDOFF)/$(DESIGN)_ss_100C_1v60.spef MODE_SDC=$@ \
	  $(PNR_RUN) $(FLOW)/mode_sdc.tcl 2>&1 | tee $(ECO_BUILD)/logs/sdc_$*.log > /dev/null

$(ECO_LAYOUT_VIEWS): $(ECO_HANDOFF)/$(DESIGN)%: $(ECO_BUILD)/6_final% | $(ECO_HANDOFF)
	ln -f $< $@

# The frozen build to its views, the ECO layout to its views, then the ECO's sign-off run
# and the project's own checks on the ECO layout. The checks take the ECO build in place
# of the frozen one, and its finished files are never remade from the flow's stages.
eco-signoff: eco-src $(BUILD)/6_final.def $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.gds eco-handoff
	$(MAKE) --no-print-directory eco-signoff-checks

ECO_CHECK_OVERRIDES = BUILD=$(ECO_BUILD) ROUTED_STAGE=6_final SIGNOFF_CONFIG=$(ECO_CONFIG) \
  SLOW_SPEF=build/signoff/$(DESIGN)_$(ECO_NAME)/parasitics/ss_100C_1v60.spef VIEWS=$(ECO_HANDOFF) \
  VIEWS_ODB=$(ECO_BUILD)/6_final.odb CHECKS=build/checks_$(ECO_NAME) \
  $(addprefix -o ,$(ECO_BUILD)/6_final.odb $(addprefix $(ECO_BUILD)/6_final,.def .v _pg.v))

eco-signoff-checks:
	@failed=""; \
	signoff run $(ECO_CONFIG) || failed=" signoff"; \
	$(MAKE) --no-print-directory eco-frozen-except || failed="$$failed eco-frozen-except"; \
	for step in check-clock-tree check-hold-buffers check-reset-states-netlist check-scan-shift check-routed \
	            check-antennas check-views; do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_OVERRIDES) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff-checks: every step passed"

# The [frozen] exceptions of the ECO configuration: the swept gates and the fill that gave
# way. The committed list must equal the one made from the current ECO layout.
ECO_FROZEN = signoff/$(DESIGN)_$(ECO_NAME).frozen.toml

$(ECO_BUILD)/frozen.toml: $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def scripts/eco_frozen_except.py
	python3 scripts/eco_frozen_except.py $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def \
	  $(ECO_BUILD)/reports/6_final.changes.txt -o $@

eco-frozen-except: $(ECO_BUILD)/frozen.toml
	diff -q $< $(ECO_FROZEN) || { echo "eco-frozen-except: $(ECO_FROZEN) differs from the ECO layout; copy $< over it"; exit 1; }

# the ECO's hand-off views against the frozen build's: the abstract, and each timing arc
.PHONY: eco-view-diff eco-picture

eco-view-diff: eco-views views
	@if cmp -s $(HANDOFF)/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).lef; then echo "LEF: equal to the frozen build's"; \
	else echo "LEF: differs from the frozen build's"; fi
	@for corner in $(VIEW_CORNERS); do \
	  echo "Liberty $$corner:"; \
	  python3 scripts/compare_liberty.py $(HANDOFF)/$(DESIGN)_$$corner.lib $(ECO_HANDOFF)/$(DESIGN)_$$corner.lib; \
	done

# the region of the ECO, with the cells it added marked
eco-picture: $(ECO_BUILD)/6_final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $< $(ECO_BUILD)/reports/6_final.changes.txt $(ECO_BUILD)/eco_region.svg \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	  $(foreach pair,0 1 2 3,--register 'u_resolver.u_pair[$(pair)].count')
	$(IMAGE_SCALE) $(ECO_BUILD)/eco_region.svg -resize 700x -strip -colors 64 PNG8:doc/eco_inclusive_cut.png
