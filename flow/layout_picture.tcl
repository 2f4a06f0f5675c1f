# Layout picture

source flow/layout_views.tcl
read_def $::env(PICTURE_DEF)

# Show the macros, the cells and the signal routing
# The supply straps on M5 to M9 would cover everything else, so they are hidden.
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  $::env(PICTURE)
