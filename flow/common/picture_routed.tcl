# Routed layout picture
# Expects LEVEL and PICTURE (a .png path). Signal and clock wiring shows,
# the supply straps do not.

set level $::env(LEVEL)
read_db build/flow/$level/9_final.odb

# Draw at 0.15 um a pixel; the picture is shrunk for the repository
save_image -resolution 0.15 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
