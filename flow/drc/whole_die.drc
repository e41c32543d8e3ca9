# M2 and M3 spacing at short edges over the whole die, run by the sign-off command's drc check
# (decks.own) on files.gds of either level: source($input, $top_cell), report($report).
#
# Spacing of M2 and M3 by the texts of rules S.1 to S.6 (ASAP7 design rule manual, section 3.12,
# table 3.12.1), for the gaps at short edges that the kit's deck leaves out, on the whole die. An
# edge is long over 36 nm, medium from 24 to 36 nm and short under 24 nm, and each edge is a whole
# edge of the merged layer. Facing pairs of edges whose projections overlap are judged by:
#   S.1  both edges long                          18 nm
#   S.2  one edge long, the other 36 nm or less   25 nm
#   S.3  both edges medium                        27 nm
#   S.4  both edges short                         31 nm
#   S.5  one edge medium, the other short         31 nm
# and pairs whose projections do not overlap, so that the nearest points are corners, by
#   S.6  corner to corner                         20 nm
# Their markers are named RULE.edges (S.1 to S.5) and RULE.corners (S.6), apart from the kit's
# rules of the same numbers. The kit's other rules are judged by the sign-off command's drc check,
# in its windows only.
#
# GSDF_DRC_THREADS sets the threads (default 8). The self-test is flow/drc/selftest.py, on the drawn
# cases in tests/cases/drc.

source($input, $top_cell)
report("M2 and M3 spacing at short edges over the whole die", $report)
deep
threads((ENV["GSDF_DRC_THREADS"] || "8").to_i)
verbose(false)

[[20, "M2"], [30, "M3"]].each do |number, name|
  metal = input(number, 0)
  edges = metal.edges
  long = edges.with_length(36.nm + 1.dbu, nil)
  medium = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(nil, 24.nm)
  up_to_36 = edges.with_length(nil, 36.nm + 1.dbu)
  long.space(18.nm, projection).output("#{name}.S.1.edges", "#{name}.S.1: spacing of two edges over 36 nm under 18 nm")
  up_to_36.separation(long, 25.nm, projection).output("#{name}.S.2.edges", "#{name}.S.2: spacing of an edge of 36 nm or less to one over 36 nm under 25 nm")
  medium.space(27.nm, projection).output("#{name}.S.3.edges", "#{name}.S.3: spacing of two edges of 24 to 36 nm under 27 nm")
  short.space(31.nm, projection).output("#{name}.S.4.edges", "#{name}.S.4: spacing of two edges under 24 nm under 31 nm")
  short.separation(medium, 31.nm, projection).output("#{name}.S.5.edges", "#{name}.S.5: spacing of an edge under 24 nm to one of 24 to 36 nm under 31 nm")
  corners = metal.space(20.nm, euclidian, projection_limits(0, 1.dbu))
  corners.polygons.merged.output("#{name}.S.6.corners", "#{name}.S.6: corner-to-corner spacing under 20 nm")
end
