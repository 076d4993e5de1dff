include = ["signoff/alrakis_tha.limits.toml", "signoff/alrakis_tha.common.toml", "signoff/alrakis_tha_inclusive_cut.frozen.toml"]

# the inclusive cut of Release 1.3, an ECO on the routed database of Release 1.2
design = "eco/inclusive_cut/design.json"

[files]
synth = "build/alrakis_tha_inclusive_cut/1_synth.v"
def = "build/alrakis_tha_inclusive_cut/6_final.def"
gds = "build/alrakis_tha_inclusive_cut/6_final.gds"

# Only the fan-in cones of the eight candidate counts of the resolver change. Their old
# gates and the fill cells in the sites that the new gates take are listed by name in
# the generated file below.
[frozen]
start = "build/alrakis_tha/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the replaced cones of the resolver's candidate counts and the fill that gave way to their new gates"

# No start cell moves. The ECO adds the 282 cells of the patched netlist's cones and at
# most one buffer for each of the 70 slew and capacitance misses that the first route of
# the copied cones shows, and removes only the 139 gates of the routed cones that nothing
# else reads.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 352

[[goal]]
figure = "cells_removed"
max = 139

# the setup aim of the release, and power within 1% of Release 1.2's 258.86 mW
[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "power_mw"
min = 256.27
max = 261.45
