# Placed layout picture
# Expects LEVEL and PICTURE (a .png path). Wiring is hidden so that the
# macros, the cells and the blockages show.

set level $::env(LEVEL)
read_db build/flow/$level/5_place.odb

# Draw at 0.15 um a pixel, fine enough that every cell shows; the picture
# is shrunk for the repository afterwards
save_image -resolution 0.15 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
