# Corner-to-corner spacing of M2 and M3 over the whole die: rules M2.S.6 and M3.S.6 of the ASAP7
# design rule manual, 20 nm between the corners of two shapes of one layer. M1.S.6 is left out: the
# sign-off command counts it as a rule that stock blocks break (the kit's cells, their abutment and
# the vias onto their pins), and the partition's final layout of run R9 has 2,344 such markers.
#
# The sign-off command's drc check runs this deck (decks.own) on files.gds: source($input, $top_cell),
# report($report). A marker is a pair of edges of one layer under 20 nm apart whose projections on
# each other do not overlap, so that the nearest points are corners; the pairs of one place are
# merged into one marker. Edges that face each other are the other spacing rules' (M*.S.1 to S.5).
# The self-test is flow/drc/selftest.py, on the drawn cases in tests/cases/drc.

source($input, $top_cell)
report("corner-to-corner spacing, M2 and M3", $report)
deep

[[20, "M2"], [30, "M3"]].each do |number, name|
  corners = input(number, 0).space(20.nm, euclidian, projection_limits(0, 1.dbu))
  corners.polygons.merged.output("#{name}.S.6", "#{name}.S.6: corner-to-corner spacing between two #{name} under 20 nm")
end
