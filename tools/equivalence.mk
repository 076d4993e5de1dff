# equivalence of the last netlist of the flow with the RTL

EQUIVALENCE_DIR = build/equivalence/$(DESIGN)
EQUIVALENCE_WALL_SECONDS ?= 600
EQUIVALENCE_MEMORY_GB ?= 16
EQUIVALENCE_NETLIST ?=
EQUIVALENCE_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIVALENCE_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: equivalence

# The netlist is taken as the flow left it and never rebuilt here. The memory views
# are made first, since the Makefile defines them after this file is read.
equivalence:
	$(MAKE) --no-print-directory $(MACRO_LIBS) $(MACRO_LEFS)
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) OUT_DIR=$(EQUIVALENCE_DIR) LANES=$(LANES) THREADS=$(THREADS) \
	  CELL_LIB=$(EQUIVALENCE_CELL_LIB) CELL_LEF=$(EQUIVALENCE_CELL_LEF) \
	  MACRO_LIBS="$(MACRO_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" PNR_RUN="$(PNR_RUN)" NETLIST=$(EQUIVALENCE_NETLIST) \
	  WALL_SECONDS=$(EQUIVALENCE_WALL_SECONDS) MEMORY_GB=$(EQUIVALENCE_MEMORY_GB) \
	  tools/equivalence/run.sh
