# Spacing floor of M1, M2 and M3 at every edge
#
# The kit's design rule manual (Table 3.12.1, M1-M3 design rules) asks at
# least 18 nm between any two edges of M1, M2 or M3 (M1.S.1, side to side),
# and more where one or both edges are short (M1.S.2 to M1.S.5, tip to side
# and tip to tip: 25, 27 and 31 nm). The flow's KLayout deck drops every
# spacing marker that touches an edge of the wrong length for its rule, and
# writes its tip-to-side rule of M1 under a blank name, so a gap under
# 18 nm at a wire's end or at a short jog is left out of every rule that
# sign-off judges. This script measures the floor alone: any two edges of
# one of these layers, of any length and in any direction, closer than
# 18 nm, over the whole layout.
#
# Usage:
#   klayout -b -r scripts/spacing_floor.drc -rd input=LAYOUT.gds \
#     -rd top_cell=NAME -rd report=OUT.lyrdb [-rd threads=4]
# scripts/spacing_floor.py runs it and reads the report.

source($input, $top_cell)
report("Spacing floor of 18 nm on M1 to M3 at any edge length", $report)
deep
threads(($threads || "4").to_i)
verbose(true)

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  layer = input(number, 0)
  layer.space(18.nm, euclidian).output("#{name}.floor",
    "#{name}: two edges closer than 18 nm, at any edge length (design rule manual, Table 3.12.1, #{name}.S.1)")
end
