# ----------------------------------------------------------------------------
# picture.tcl : picture of the placed layout
# ----------------------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells are drawn only where they span a pixel, hence the width. The grid and
# the tap cells would hide them.
save_image -width 1800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_PNG)
