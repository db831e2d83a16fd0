# Distance from each output port's driving cell to its pin, on a database
# (ANALYSIS_ODB), written to ANALYSIS_REPORT as tab-separated rows: port,
# driver, driver master, distance in um (Manhattan, cell centre to pin
# centre). The timing model of the hand-off views leaves out the resistance
# of the wire from that cell to the pin (doc/release.rst, Toward release
# 1.1), so a long distance makes the model's clock-to-output short.
read_db $::env(ANALYSIS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ANALYSIS_REPORT) w]
puts $out "port\tdriver\tmaster\tdistance_um"
set count 0
set far 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "output [$bterm getName] has no driving cell"
  }
  set box [$driver getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {(abs($cx - $px) + abs($cy - $py)) / $dbu}]
  puts $out [format "%s\t%s\t%s\t%.1f" [$bterm getName] [$driver getName] [[$driver getMaster] getName] $distance]
  incr count
  if {$distance > 20.0} {
    incr far
  }
}
close $out
puts "output buffers: $count outputs, $far with the driving cell more than 20 um from the pin"
