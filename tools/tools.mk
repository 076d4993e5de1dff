# synthesis, layout and picture commands used by the Makefile

THREADS ?= 8

SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -1)
PNR_VERSION = $(shell laypnr --version 2>&1 | head -1)

# synthesis reads its settings from the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# the layout scripts are plain OpenROAD Tcl, and source these hooks for steps that only
# laypnr has
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit
STAGE_HOOK_FILES = tools/hooks/routed_repair.tcl
STAGE_HOOKS = ROUTED_REPAIR_HOOK=tools/hooks/routed_repair.tcl

# Limits of laypnr's tree builder, which the clock script passes on. Without a bound on
# skew the builder spends skew on data paths. The slew aim of 0.25 ns at ss leaves some
# clock pins above sign-off's 150 ps at the typical corner, which the ECO stage mends;
# an aim of 0.2 ns deepened the core tree by 0.7 ns and lost the bank clk1 offset.
CTS_OPTIONS = -max_skew 0.3 -max_slew 0.25

# laypnr draws no pictures, and OpenROAD cannot read its database, so the picture comes from the DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit
IMAGE_SCALE = magick

include tools/equivalence.mk
