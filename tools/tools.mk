# synthesis, layout and picture commands used by the Makefile

THREADS ?= 8

SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -1)
PNR_VERSION = $(shell laypnr --version 2>&1 | head -1)

# synthesis reads its settings from the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# the layout scripts are plain OpenROAD Tcl
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Limits of laypnr's tree builder, which the clock script passes on. Without a bound on
# skew the builder spends skew on data paths, and the slew aim keeps the leaves at about
# 0.15 ns at the typical corner.
CTS_OPTIONS = -max_skew 0.3 -max_slew 0.25

# laypnr draws no pictures, and OpenROAD cannot read its database, so the picture comes from the DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit
IMAGE_SCALE = magick

include tools/equivalence.mk
