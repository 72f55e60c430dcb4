# WIDE-LINE SPACE
# The kit's rules for the space beside wide lines, on a GDS: TM2.bR (5.0 um
# beside a TopMetal2 line wider than 5.0 um over a parallel run of more than
# 50.0 um), M1.e and M1.f, and Mn.e and Mn.f for Metal2 to Metal5. RULES
# names the rules to run (default: all). The values are read at run time
# from the kit's rule file, and each check is the kit's own: a layer's space
# to the parts of the same layer wider than the rule's width, over a
# projected run longer than its length.
#
# The kit's deck runs these checks with shielding, and a wide line's own
# shape then shields its wide part, with which it coincides, from every
# neighbour: two 15 um TopMetal2 lines 3 um apart over 2 mm pass it. This
# script runs them without shielding. Within these distances no line fits
# between two others at the layers' plain space, so no pair that a third
# line separates can be reported.
#
# Run: klayout -b -r scripts/wide_space.drc -rd input=GDS -rd topcell=TOP
#      -rd report=OUT.lyrdb [-rd rules="TM2.bR M5.e"]
require "json"

source($input, $topcell)
report("Wide-line space", $report)
deep

kit_rules = File.join(ENV["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                      "sg13g2_tech_default.json")
values = JSON.parse(File.read(kit_rules))["drc_rules"]

# name, GDS layer, key of the rule's values
checks = [
  ["M1.e", 8, "M1_e"], ["M1.f", 8, "M1_f"],
  ["M2.e", 10, "Mn_e"], ["M2.f", 10, "Mn_f"],
  ["M3.e", 30, "Mn_e"], ["M3.f", 30, "Mn_f"],
  ["M4.e", 50, "Mn_e"], ["M4.f", 50, "Mn_f"],
  ["M5.e", 67, "Mn_e"], ["M5.f", 67, "Mn_f"],
  ["TM2.bR", 134, "TM2_bR"],
]
wanted = ($rules || checks.map { |check| check[0] }.join(" ")).split
unknown = wanted - checks.map { |check| check[0] }
raise "wide_space: unknown rules #{unknown.join(' ')}" unless unknown.empty?

inductor = polygons(27, 0)
checks.each do |name, layer, key|
  next unless wanted.include?(name)
  [key, "#{key}_w", "#{key}_cr"].each do |entry|
    raise "wide_space: the kit's rule file has no #{entry}" unless values.key?(entry)
  end
  space = values[key].to_f
  half_width = values["#{key}_w"].to_f / 2
  run = values["#{key}_cr"].to_f
  metal = polygons(layer, 0)
  metal = metal.not(inductor) if name == "TM2.bR"
  wide = metal.sized(-half_width.um).sized(half_width.um)
  pairs = metal.sep(wide, space.um, projection_limits(run.um + 0.001.um, nil), transparent)
  # A gap between two wide lines is found from both sides: one marker a gap
  found = pairs.polygons.merged
  found.output(name, "#{name}: min. space #{space} um beside a line wider than #{2 * half_width} um " \
                     "over a parallel run of more than #{run} um")
  puts "#{name}: #{found.count} markers"
end
