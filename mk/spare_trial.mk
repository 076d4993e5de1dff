# metal-only trial on the spare cells

SPARE_TRIAL = build/spare_trial
SPARE_TRIAL_DIR = eco/spare_trial
SPARE_TRIAL_FILES = $(addprefix $(SPARE_TRIAL)/6_final,.odb .def .v)

.PHONY: spare-trial spare-trial-layout spare-trial-gds

spare-trial spare-trial-layout spare-trial-gds $(SPARE_TRIAL_FILES) $(SPARE_TRIAL)/6_final.gds: THREADS = 4

$(SPARE_TRIAL)/logs:
	mkdir -p $@

spare-trial-layout: $(SPARE_TRIAL)/6_final.odb $(SPARE_TRIAL)/reports/6_final.def_changes.rpt

$(SPARE_TRIAL_FILES) &: $(SPARE_TRIAL_DIR)/layout.tcl $(FLOW_SETUP) $(BUILD)/6_final.odb $(KIT_FILES) | $(SPARE_TRIAL)/logs
	$(STAGE_ENV) BUILD_DIR=$(SPARE_TRIAL) BASE_DIR=$(BUILD) $(PNR_RUN) $(SPARE_TRIAL_DIR)/layout.tcl \
	  2>&1 | tee $(SPARE_TRIAL)/logs/6_final.log > /dev/null
	grep '^spare_trial:' $(SPARE_TRIAL)/logs/6_final.log

# wires and vias of every net against the base, by layer
$(SPARE_TRIAL)/reports/6_final.def_changes.rpt: $(SPARE_TRIAL)/6_final.def $(BUILD)/6_final.def $(SPARE_TRIAL_DIR)/def_changes.py
	python3 $(SPARE_TRIAL_DIR)/def_changes.py $(BUILD)/6_final.def $< $@

spare-trial-gds: $(SPARE_TRIAL)/6_final.gds

$(SPARE_TRIAL)/6_final.gds: $(SPARE_TRIAL)/6_final.def $(FLOW)/gds.py $(KIT_FILES) | $(SPARE_TRIAL)/logs
	$(GDS_RUN) $(FLOW)/gds.py -rd technology_file=$(PLATFORM_DIR)/sky130hd.lyt -rd def_file=$< \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd gds_files="$(LAYOUT_GDS)" -rd gds_file=$(SPARE_TRIAL)/6_final.new.gds \
	  2>&1 | tee $(SPARE_TRIAL)/logs/6_gds.log
	mv $(SPARE_TRIAL)/6_final.new.gds $@

spare-trial: spare-trial-layout spare-trial-gds
	signoff run $(SPARE_TRIAL_DIR)/signoff.toml --only frozen,equiv -j $(THREADS) --out build/signoff/spare_trial
