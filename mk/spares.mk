# spare cell groups of the placed design

PLACED_DEF ?= $(BUILD)/3_place.def
SPARES_DEF ?= $(PLACED_DEF)
SPARES_CASES = $(CHECKS)/cases

.PHONY: check-spares check-cases-spares spare-picture

check-spares: $(SPARES_DEF)
	DEF=$(SPARES_DEF) SETTINGS=$(FLOW)/setup.tcl $(LAYOUT_SHELL) scripts/check_spares.tcl

# the check fails on a group taken out and on a spare input left open
check-cases-spares: $(SPARES_DEF)
	mkdir -p $(SPARES_CASES)
	awk -f tests/cases/spares_group_removed.awk $(SPARES_DEF) > $(SPARES_CASES)/spares_group_removed.def
	if DEF=$(SPARES_CASES)/spares_group_removed.def SETTINGS=$(FLOW)/setup.tcl \
	  $(LAYOUT_SHELL) scripts/check_spares.tcl > $(SPARES_CASES)/spares_group_removed.log 2>&1; then \
	  echo "case spares_group_removed: the check passed on a bad input"; exit 1; fi
	grep -m1 "FAIL groups/present" $(SPARES_CASES)/spares_group_removed.log
	sed -f tests/cases/spares_input_open.sed $(SPARES_DEF) > $(SPARES_CASES)/spares_input_open.def
	if DEF=$(SPARES_CASES)/spares_input_open.def SETTINGS=$(FLOW)/setup.tcl \
	  $(LAYOUT_SHELL) scripts/check_spares.tcl > $(SPARES_CASES)/spares_input_open.log 2>&1; then \
	  echo "case spares_input_open: the check passed on a bad input"; exit 1; fi
	grep -m1 "FAIL ties/inputs" $(SPARES_CASES)/spares_input_open.log
	rm $(SPARES_CASES)/spares_group_removed.def $(SPARES_CASES)/spares_input_open.def

# the groups over the placed layout, with the grid of tiles, for the Integration notes
spare-picture: $(PLACED_DEF) scripts/spare_picture.py
	python3 scripts/spare_picture.py $< $(BUILD)/spares.svg --pitch 150 \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS))
	$(IMAGE_SCALE) $(BUILD)/spares.svg -resize 600x -strip -colors 32 PNG8:doc/spares.png
