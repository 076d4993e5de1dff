# the sign-off command's SDC procedures sourced in place of the budgets
$ a\
source /opt/signoff/sdc.tcl
