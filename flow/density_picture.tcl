source [file dirname [info script]]/kit.tcl

read_kit_lef
read_def $::env(IMAGE_DEF)

# Wires and straps hide the map at this size
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_PNG)
