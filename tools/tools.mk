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
# skew the builder spends skew on data paths. On the placement with the north-east
# corner kept free, a slew aim of 0.25 ns at ss left 791 clock pins over sign-off's
# 150 ps at the typical corner and 20 trunk pins over 0.5 ns at ss; 0.2 ns left 119 and
# none, with the core registers 0.37 ns earlier and 0.59 ns of skew after routing.
CTS_OPTIONS = -max_skew 0.3 -max_slew 0.2

# laypnr draws no pictures, and OpenROAD cannot read its database, so the picture comes from the DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit
IMAGE_SCALE = magick

include tools/equivalence.mk
