# the vertical channel between the macros of a bank at 40 um
s/^set bank_gap .*/set bank_gap 40/
