# Placed layout picture
# Expects LEVEL and PICTURE (a .png path). Wiring is hidden so that the
# macros, the cells and the blockages show.

set level $::env(LEVEL)
read_db build/flow/$level/5_place.odb

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1400.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
