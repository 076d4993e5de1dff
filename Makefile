DESIGN = alrakis_tha
LANES ?= 8

BUILD = build/$(DESIGN)
KIT = build/kit
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
FLOW = flow/$(DESIGN)

include tools/tools.mk
-include mk/checks.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

RTL_FILES = rtl/tha_pkg.sv $(filter-out rtl/tha_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/func.sdc
SDC_FILES = $(sort $(SDC_FILE) $(wildcard constraints/*.sdc constraints/*.tcl))

FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))
FLOW_SETUP = $(FLOW)/setup.tcl $(FLOW_LIB)

.PHONY: all synth floorplan place cts route eco finish picture clean FORCE
.DEFAULT_GOAL := all

all: place

# run-time copies of the memory views
MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT)/$(macro).lef)

# the 0.04 ns transition limit on address and mask pins is met by no cell of the library
$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib | $(KIT)
	sed -e '/^ *max_transition *: *0\.04 *;/d' $< > $@.tmp
	mv $@.tmp $@

# gate areas of the memory inputs, traced in the kit's netlist of each macro
$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef $(SRAM_DIR)/spice/%.spice scripts/macro_antenna.py | $(KIT)
	python3 scripts/macro_antenna.py $< $(word 2,$^) $* $@

$(KIT) $(BUILD) $(LOGS) $(REPORTS):
	mkdir -p $@

# A stage is redone when the content of its inputs changes. Each stamp holds a hash of the
# inputs and of the stamp before it, and is rewritten only when that hash changes, so
# checkouts laid anew over a kept build folder start no work.
define stamp
$(BUILD)/$(1).stamp: $(3) FORCE | $(BUILD)
	@{ sha256sum $(2) $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

KIT_FILES = $(MACRO_LIBS) $(MACRO_LEFS)

# parasitic extraction as sign-off does it, for the ECO stage and the hand-off views
EXTRACT_RUN = openroad -no_init -no_splash -threads 1 -exit
EXTRACT_VERSION = $(shell openroad -version 2>&1 | head -1)

$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(KIT_FILES),$(SYNTH_VERSION) LANES=$(LANES) SDC=$(SDC_FILE)))
$(eval $(call stamp,floorplan,$(FLOW_SETUP) $(FLOW)/floorplan.tcl $(FLOW)/pins.tcl $(FLOW)/pdn.tcl $(FLOW)/scan.tcl,$(BUILD)/synth.stamp,$(PNR_VERSION)))
$(eval $(call stamp,place,$(FLOW_SETUP) $(FLOW)/place.tcl $(FLOW)/scan.tcl,$(BUILD)/floorplan.stamp,$(PNR_VERSION)))
$(eval $(call stamp,cts,$(FLOW_SETUP) $(FLOW)/cts.tcl $(FLOW)/clock_schedule.csv,$(BUILD)/place.stamp,$(PNR_VERSION) $(CTS_OPTIONS)))
$(eval $(call stamp,route,$(FLOW_SETUP) $(FLOW)/route.tcl,$(BUILD)/cts.stamp,$(PNR_VERSION)))
$(eval $(call stamp,eco,$(FLOW_SETUP) $(FLOW)/eco.tcl $(FLOW)/extract.tcl $(STAGE_HOOK_FILES),$(BUILD)/route.stamp,$(PNR_VERSION) $(EXTRACT_VERSION)))
$(eval $(call stamp,finish,$(FLOW_SETUP) $(FLOW)/finish.tcl,$(BUILD)/eco.stamp,$(PNR_VERSION)))
$(eval $(call stamp,views,$(FLOW_SETUP) $(FLOW)/extract.tcl $(FLOW)/views.tcl $(FLOW)/mode_sdc.tcl $(SDC_FILES),$(BUILD)/finish.stamp,$(PNR_VERSION) $(EXTRACT_VERSION)))
$(eval $(call stamp,gds,$(FLOW)/gds.py,$(BUILD)/finish.stamp $(KIT_FILES),$(GDS_VERSION)))

STAGE_ENV = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) KIT_DIR=$(KIT) SDC_FILE=$(SDC_FILE) \
            MACRO_LIBS="$(MACRO_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" FLOW_DIR=$(FLOW) $(STAGE_HOOKS)

# synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp | $(LOGS) $(REPORTS)
	$(STAGE_ENV) OUT_DIR=$(BUILD) LANES=$(LANES) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	cp $(SDC_FILE) $(BUILD)/1_synth.sdc
	grep -E 'cells|area' $(REPORTS)/1_synth_results.txt || true

# layout stages: each reads the database of the one before and writes its own, with a DEF for other tools
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp $(BUILD)/1_synth.v
	$(STAGE_ENV) $(PNR_RUN) $(FLOW)/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log > /dev/null

$(BUILD)/3_place.odb: $(BUILD)/place.stamp $(BUILD)/2_floorplan.odb
	$(STAGE_ENV) $(PNR_RUN) $(FLOW)/place.tcl 2>&1 | tee $(LOGS)/3_place.log > /dev/null

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp $(BUILD)/3_place.odb
	$(STAGE_ENV) CTS_OPTIONS="$(CTS_OPTIONS)" $(PNR_RUN) $(FLOW)/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log > /dev/null

.PHONY: gds views handoff picture-routed signoff clock-picture

HANDOFF = $(BUILD)/handoff

$(HANDOFF):
	mkdir -p $@

route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_1_eco.odb
finish: $(BUILD)/6_final.odb

$(BUILD)/5_route.odb: $(BUILD)/route.stamp $(BUILD)/4_cts.odb
	$(STAGE_ENV) $(PNR_RUN) $(FLOW)/route.tcl 2>&1 | tee $(LOGS)/5_route.log > /dev/null

# final database, its DEF, the netlists and the abstract of the block
FINAL_FILES = $(addprefix $(BUILD)/6_final,.def .v _pg.v) $(HANDOFF)/$(DESIGN).lef

# the last slew and hold misses, mended on the routed database
$(BUILD)/5_1_eco.odb: $(BUILD)/eco.stamp $(BUILD)/5_route.odb
	$(STAGE_ENV) EXTRACT_RUN="$(EXTRACT_RUN)" $(PNR_RUN) $(FLOW)/eco.tcl 2>&1 | tee $(LOGS)/5_1_eco.log > /dev/null

$(BUILD)/6_final.odb $(FINAL_FILES) &: $(BUILD)/finish.stamp $(BUILD)/5_1_eco.odb | $(HANDOFF)
	$(STAGE_ENV) HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) $(FLOW)/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log > /dev/null

# GDS merged from the final DEF and the layouts of the cells and memories
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
GDS_RUN = klayout -zz -r
GDS_VERSION = $(shell klayout -v 2>&1)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)
LAYOUT_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
             $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp $(BUILD)/6_final.def
	$(GDS_RUN) $(FLOW)/gds.py -rd technology_file=$(PLATFORM_DIR)/sky130hd.lyt -rd def_file=$(BUILD)/6_final.def \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd gds_files="$(LAYOUT_GDS)" -rd gds_file=$(BUILD)/6_final.new.gds \
	  2>&1 | tee $(LOGS)/6_gds.log
	mv $(BUILD)/6_final.new.gds $@

# hand-off views: timing and parasitics for each corner, constraints for each mode, layout
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES = func shift
TIMING_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef)
MODE_SDCS = $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
LAYOUT_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.gds .def .v _pg.v)

views: $(HANDOFF)/$(DESIGN).lef $(TIMING_VIEWS) $(MODE_SDCS)
handoff: views $(LAYOUT_VIEWS)

# the timing views leave out the port drivers, which the model would count into every arc
$(BUILD)/views.sdc: $(SDC_FILE)
	sed '/^set_driving_cell/d' $< > $@

# Parasitics of every corner by OpenROAD's extraction, which sign-off also uses. The
# router's own extraction gave clock nets a median of 0.89 times sign-off's capacitance.
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)

$(VIEW_SPEFS) &: $(BUILD)/views.stamp $(BUILD)/6_final.def | $(HANDOFF) $(LOGS)
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(BUILD)/6_final.def CORNERS="$(foreach corner,$(VIEW_CORNERS),$(firstword $(subst _, ,$(corner))))" \
	  $(foreach corner,$(VIEW_CORNERS),SPEF_$(firstword $(subst _, ,$(corner)))=$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	  $(EXTRACT_RUN) $(FLOW)/extract.tcl 2>&1 | tee $(LOGS)/views_extract.log > /dev/null

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/views.stamp $(BUILD)/6_final.odb $(BUILD)/views.sdc $(HANDOFF)/$(DESIGN)_%.spef | $(HANDOFF)
	$(STAGE_ENV) CORNER=$(firstword $(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF) VIEW_SDC=$(BUILD)/views.sdc \
	  $(PNR_RUN) $(FLOW)/views.tcl 2>&1 | tee $(LOGS)/views_$*.log > /dev/null

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(BUILD)/views.stamp $(HANDOFF)/$(DESIGN)_ss_100C_1v60.spef
	$(STAGE_ENV) SDC_FILE=$< SPEF_FILE=$(HANDOFF)/$(DESIGN)_ss_100C_1v60.spef MODE_SDC=$@ \
	  $(PNR_RUN) $(FLOW)/mode_sdc.tcl 2>&1 | tee $(LOGS)/sdc_$*.log > /dev/null

$(LAYOUT_VIEWS): $(HANDOFF)/$(DESIGN)%: $(BUILD)/6_final% | $(HANDOFF)
	ln -f $< $@

# picture of the routed layout, the same size as the README's
picture-routed: $(BUILD)/layout_routed.png

$(BUILD)/layout_routed.png: $(BUILD)/6_final.def $(FLOW)/picture.tcl
	$(STAGE_ENV) STAGE_DEF=$(BUILD)/6_final.def PICTURE=$(CURDIR)/$(BUILD)/layout_routed_large.png \
	  $(VIEWER_RUN) $(FLOW)/picture.tcl 2>&1 | tee $(LOGS)/picture_routed.log > /dev/null
	$(IMAGE_SCALE) $(BUILD)/layout_routed_large.png -resize 800x -strip -colors 64 PNG8:$@

# every stage to the hand-off views, then the sign-off run and the project's own checks
signoff: $(BUILD)/1_synth.v $(BUILD)/6_final.def $(BUILD)/6_final.gds handoff
	$(MAKE) --no-print-directory signoff-checks

# layout picture for the README, from the routed layout
picture: doc/layout.png

# the planned clk_core tree over the floorplan, for the Clock schedule
clock-picture: doc/clock_tree.png

doc/clock_tree.png: $(BUILD)/4_cts.def scripts/clock_tree_picture.py $(MACRO_LEFS)
	python3 scripts/clock_tree_picture.py $< $(BUILD)/clock_tree.svg $(addprefix --lef ,$(MACRO_LEFS))
	$(IMAGE_SCALE) $(BUILD)/clock_tree.svg -strip -colors 64 PNG8:$@

doc/layout.png: $(BUILD)/layout_routed.png
	cp $< $@

clean:
	rm -rf $(BUILD) $(KIT)

-include mk/views.mk

# the testbench on RTL with known faults, and the spare cells of the layout
include mk/bench_cases.mk
include mk/spares.mk

# a metal-only trial on the spare cells of the routed layout
include mk/spare_trial.mk

# measurements for the documents
include mk/probes.mk
