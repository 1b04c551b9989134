# Layout picture

# Read the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
puts "Picture: [file tail $::env(PICTURE_DEF)]"

# Draw cells, macros, pins and the grid without the signal wires
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {Tracks/Non\ Pref false} \
  $::env(PICTURE_PNG)
puts "Picture: wrote $::env(PICTURE_PNG)"
