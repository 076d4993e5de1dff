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

.PHONY: all synth floorplan place cts route finish picture clean FORCE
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

# the memory LEFs carry no antenna figures for their inputs
$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef | $(KIT)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.tmp
	mv $@.tmp $@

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

$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(KIT_FILES),$(SYNTH_VERSION) LANES=$(LANES) SDC=$(SDC_FILE)))
$(eval $(call stamp,floorplan,$(FLOW_SETUP) $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(FLOW)/scan.tcl,$(BUILD)/synth.stamp,$(PNR_VERSION)))
$(eval $(call stamp,place,$(FLOW_SETUP) $(FLOW)/place.tcl $(FLOW)/scan.tcl,$(BUILD)/floorplan.stamp,$(PNR_VERSION)))

STAGE_ENV = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) KIT_DIR=$(KIT) SDC_FILE=$(SDC_FILE) \
            MACRO_LIBS="$(MACRO_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" FLOW_DIR=$(FLOW)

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

cts route finish:
	@echo "$@: this stage has no script yet" >&2
	@exit 1

# layout picture for the README
picture: doc/layout.png

doc/layout.png: $(BUILD)/3_place.odb $(FLOW)/picture.tcl
	$(STAGE_ENV) STAGE_DEF=$(BUILD)/3_place.def PICTURE=$(CURDIR)/$(BUILD)/layout_large.png \
	  $(VIEWER_RUN) $(FLOW)/picture.tcl 2>&1 | tee $(LOGS)/picture.log > /dev/null
	$(IMAGE_SCALE) $(BUILD)/layout_large.png -resize 800x -strip -colors 64 PNG8:$@

clean:
	rm -rf $(BUILD) $(KIT)
