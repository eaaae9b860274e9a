# Space beside wide lines: the kit's M1.e, M1.f, M2.e to M5.e, M2.f to M5.f
# and TM2.bR (SG13G2 rule deck, sections 5.16, 5.17 and 5.25).
#
# The kit's deck checks each of these as the separation between the layer
# and its own wide part. With KLayout 0.30 that separation marks a wide line
# beside a narrow one, and nothing between two lines that are both wider than
# the rule's width: each line shields the other's wide part. Here the wide
# part of each layer is checked against itself (two wide lines) and against
# the layer's narrow parts (a wide line beside a narrow one). Both measure
# from the wide part, as the rules do, so a narrow wire joined to a wide
# shape keeps the plain space.
source($input, $top_cell)
report("Space beside wide lines", $report)
deep
threads(($threads || "1").to_i)

# RULES
# name, GDS layer, wider than (um), parallel run over (um), space (um)
RULES = [
  ["M1.e", 8, 0.3, 1.0, 0.22],
  ["M1.f", 8, 10.0, 10.0, 0.6],
]
[[2, 10], [3, 30], [4, 50], [5, 67]].each do |(number, layer)|
  RULES << ["M#{number}.e", layer, 0.39, 1.0, 0.24]
  RULES << ["M#{number}.f", layer, 10.0, 10.0, 0.6]
end
RULES << ["TM2.bR", 134, 5.0, 50.0, 5.0]

# CHECKS
RULES.each do |(name, layer, width, run, space)|
  metal = input(layer, 0)
  wide = metal.sized(-(width / 2.0).um).sized((width / 2.0).um)
  narrow = metal.not(wide)
  long_run = projection_limits((run + 0.001).um, nil)
  found = wide.space(space.um, long_run) + wide.sep(narrow, space.um, long_run)
  found.output(name, "#{name}: min. space #{space} um beside a line wider than #{width} um over a parallel run of more than #{run} um")
end
