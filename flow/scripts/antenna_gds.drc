# ----------------------------------------------------------------------------
# antenna_gds.drc  Partial antenna ratios of a level's GDS, layer by layer
# ----------------------------------------------------------------------------
# check_antennas in the flow reads the routed database: the gate and
# diffusion areas of each pin come from the LEFs, and a macro without
# antenna values hides its gates. This check reads the final GDS, flat,
# with the gates and wires inside cells and macros. The wafer is processed
# one layer at a time, so for each routing and cut layer the nets are
# formed from that layer and those below it only: a gate is charged by the
# layer's metal that reaches it from below, and a driver or diode protects
# it only where that metal or a lower one joins them.
#
# For each net with a gate and each layer:
#   routing layer  side area (perimeter x THICKNESS) / gate area
#   cut layer      cut area / gate area
# against the technology LEF's ANTENNADIFFSIDEAREARATIO or
# ANTENNADIFFAREARATIO, whose PWL is read at the net's diffusion area
# (the source and drain diffusion that the net reaches on those layers).
#
# Usage:
#   klayout -b -r flow/scripts/antenna_gds.drc -rd input=GDS -rd topcell=CELL \
#       -rd tlef=TECH_LEF -rd report=FILE [-rd threads=N]
# The report names each net over a limit by layer, ratio, limit, gate and
# diffusion area and the place of its gates; the run fails if there is one.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[$input, $topcell, $tlef, $report].each_with_index do |value, index|
  if value.nil? || value.empty?
    raise "antenna_gds: -rd #{%w(input topcell tlef report)[index]} is not given"
  end
end
[$input, $tlef].each do |path|
  File.exist?(path) || raise("antenna_gds: #{path} does not exist")
end

source($input, $topcell)
deep
threads(($threads || "1").to_i)

# ----------------------------------------------------------------------------
# Antenna rules of the technology LEF
# ----------------------------------------------------------------------------
# Each layer's THICKNESS and its one PWL table, as [[area, ratio], ...]
rules = {}
layer = nil
File.readlines($tlef).each do |line|
  words = line.split
  next if words.empty?
  if words[0] == "LAYER" && words.size == 2
    layer = words[1]
    rules[layer] = {}
  elsif layer && words[0] == "END" && words[1] == layer
    layer = nil
  elsif layer && words[0] == "THICKNESS"
    rules[layer][:thickness] = words[1].to_f
  elsif layer && %w(ANTENNADIFFSIDEAREARATIO ANTENNADIFFAREARATIO).include?(words[0])
    words[1] == "PWL" || raise("antenna_gds: #{layer} #{words[0]} is not a PWL: #{line.strip}")
    points = line.scan(/\(\s*([-0-9.eE]+)\s+([-0-9.eE]+)\s*\)/).map { |a, r| [a.to_f, r.to_f] }
    points.size >= 1 || raise("antenna_gds: no PWL points in #{line.strip}")
    rules[layer][:kind] = (words[0] == "ANTENNADIFFSIDEAREARATIO" ? :side : :area)
    rules[layer][:pwl] = points
  elsif layer && words[0] =~ /^ANTENNA(AREA|SIDEAREA|CUMAREA|CUMSIDEAREA|CUMDIFFAREA|CUMDIFFSIDEAREA)RATIO$/
    raise "antenna_gds: #{layer} has #{words[0]}, which this check does not read"
  end
end

# The limit at a diffusion area, as the LEF defines a PWL: flat before its
# first point, straight between points, the last segment continued after
def limit(pwl, area)
  return pwl[0][1] if pwl.size == 1 || area <= pwl[0][0]
  pwl.each_cons(2) do |(a1, r1), (a2, r2)|
    return r1 + (area - a1) * (r2 - r1) / (a2 - a1) if area < a2
  end
  (a1, r1), (a2, r2) = pwl[-2], pwl[-1]
  r2 + (area - a2) * (r2 - r1) / (a2 - a1)
end

# ----------------------------------------------------------------------------
# Layers (sky130 GDS numbers; pins conduct as drawing)
# ----------------------------------------------------------------------------
poly  = input(66, 20)
diff  = input(65, 20)
licon = input(66, 44)
gate  = poly & diff
sd    = diff - poly

# Name in the technology LEF, shapes, and whether it is a cut
stack = [
  ["li1",  input(67, 20) + input(67, 16), false],
  ["mcon", input(67, 44), true],
  ["met1", input(68, 20) + input(68, 16), false],
  ["via",  input(68, 44), true],
  ["met2", input(69, 20) + input(69, 16), false],
  ["via2", input(69, 44), true],
  ["met3", input(70, 20) + input(70, 16), false],
  ["via3", input(70, 44), true],
  ["met4", input(71, 20) + input(71, 16), false],
  ["via4", input(71, 44), true],
  ["met5", input(72, 20) + input(72, 16), false],
]
gate.is_empty? && raise("antenna_gds: no gate (poly over diffusion) in #{$input}")

# ----------------------------------------------------------------------------
# Layer by layer
# ----------------------------------------------------------------------------
connect(gate, poly)
connect(poly, licon)
connect(sd, licon)

faults = []
checked = []
worst = nil
previous = licon
stack.each do |name, shapes, cut|
  rule = rules[name]
  (rule && rule[:pwl]) || raise("antenna_gds: the technology LEF has no antenna rule for #{name}")
  cut == (rule[:kind] == :area) || raise("antenna_gds: #{name} has a #{rule[:kind]} rule")
  connect(previous, shapes)
  previous = shapes

  # The charge of each net on this layer; nets below 90% of the lowest
  # limit of the table pass whatever diffusion they reach, and the rest
  # are judged one by one
  if cut
    expression = "put('r', area(m) / area); put('g', area); put('d', area(d))"
  else
    thickness = rule[:thickness] || raise("antenna_gds: #{name} has no THICKNESS")
    expression = "put('r', perimeter(m) * #{thickness} / area); put('g', area); put('d', area(d))"
  end
  floor = rule[:pwl].map { |_, r| r }.min
  nets = evaluate_nets(gate, { "m" => shapes, "d" => sd }, expression)
  over = nets.selected_if("value('r') > #{0.9 * floor}")

  # Gates of one net carry the same values: one fault a net
  found = {}
  over.data.each do |polygon|
    values = polygon.properties
    ratio, gate_area, diff_area = values["r"].to_f, values["g"].to_f, values["d"].to_f
    bound = limit(rule[:pwl], diff_area)
    if worst.nil? || ratio / bound > worst[:ratio] / worst[:limit]
      worst = { layer: name, ratio: ratio, limit: bound }
    end
    next unless ratio > bound
    key = [ratio.round(6), gate_area.round(6), diff_area.round(6)]
    box = polygon.bbox
    place = format("%.2f %.2f", box.center.x * 0.001, box.center.y * 0.001)
    if found[key]
      found[key][:gates] << place
    else
      found[key] = { layer: name, ratio: ratio, limit: bound, gate: gate_area,
                     diff: diff_area, gates: [place] }
    end
  end
  faults.concat(found.values)
  checked << name
  nets.forget
  over.forget
end

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
File.open($report, "w") do |file|
  file.puts "antenna_gds: #{$input} cell #{$topcell}, layers #{checked.join(' ')}"
  faults.sort_by { |f| [-f[:ratio] / f[:limit]] }.each do |f|
    file.puts format("FAIL %-5s ratio %9.1f limit %8.1f gate %8.4f um2 diffusion %8.4f um2 gates at %s",
                     f[:layer], f[:ratio], f[:limit], f[:gate], f[:diff], f[:gates].first(4).join(", "))
  end
  nearest = worst ? format("highest %.1f%% of its limit (%s, %.1f against %.1f)",
                           100.0 * worst[:ratio] / worst[:limit], worst[:layer], worst[:ratio], worst[:limit]) :
                    "none within 90% of the lowest limit"
  if faults.empty?
    file.puts "PASS antenna_gds: no net over its partial antenna limit on #{checked.size} layers, #{nearest}"
  else
    file.puts "FAIL antenna_gds: #{faults.size} nets over their partial antenna limit, #{nearest}"
  end
end
puts File.read($report)
faults.empty? || raise("antenna_gds: #{faults.size} nets over their partial antenna limit")
