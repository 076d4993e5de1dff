# every cell and net that synthesis numbered renamed as if hold repair had added it
s/ _\([0-9][0-9]*\)_ / hold_\1_ /g
s/ _\([0-9][0-9]*\)_ / hold_\1_ /g
