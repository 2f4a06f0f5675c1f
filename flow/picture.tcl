# Placement picture

source flow/layout_views.tcl
read_def $::env(PICTURE_DEF)

# Show cells and macros, hide the grid and the routing tracks
save_image -width 1200 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
