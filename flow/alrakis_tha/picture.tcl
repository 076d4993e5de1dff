source $::env(FLOW_DIR)/setup.tcl

read_cell_views
read_def $::env(STAGE_DEF)

# Cells and memories, without the supply wires that would hide them. The picture is drawn
# four times larger than wanted, since cells under a pixel are left out, and scaled down later.
save_image -width 3200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(PICTURE)
