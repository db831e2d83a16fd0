# OUTPUT BUFFERS AT THEIR PINS
# The flow's buffer_ports gives every output its own buffer, and the
# timing-driven placer leaves each where its two nets pull it. On run r18,
# 112 of 365 outputs had their buffer more than 20 um from the pin: scan_out[0]
# 140 um, scan_out[2] 121 um, hq_sts_data[56] 114 um. The buffer then drives
# a long wire to the port. The timing model that the hand-off views carry
# lumps that wire's capacitance at the buffer and leaves out its resistance,
# so its clock-to-output reads short: 10.9 ps against the flat timing at
# scan_out[0] (FF), over the 10 ps that views-check allows. An integrator
# also expects a block's output to leave it from a buffer at the pin.
#
# After global placement, each output buffer farther than port_buffer_reach
# from its pin is moved against the core edge at the pin, inside the core,
# before the repair that follows in flow/global_place.tcl: the inner net that
# grows from the register to the buffer is then the repair's to buffer, and
# lies inside the block, where the model times it in full. Detailed placement
# legalises the moved buffers. Sourced by flow/global_place.tcl; writes
# 3_3_port_buffers.rpt.
set ::port_buffer_reach 10.0

proc port_buffers_place {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set report [open $::env(REPORTS_DIR)/3_3_port_buffers.rpt w]
  set moved 0
  set outputs 0
  set far_before 0
  set longest 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr outputs
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts $report [format "%-24s left: driven by %s" [$bterm getName] \
        [expr {$driver eq "" ? "no cell" : [[$driver getMaster] getName]}]]
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set master [$driver getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x + $width / 2 - $px) + abs($y + $height / 2 - $py)) / double($dbu)}]
    if {$distance <= $::port_buffer_reach} {
      continue
    }
    incr far_before
    if {$distance > $longest} {
      set longest $distance
    }
    # Against the edge that holds the pin, centred on the pin along it.
    set nx [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set ny [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $driver setLocation $nx $ny
    $driver setPlacementStatus PLACED
    incr moved
    puts $report [format "%-24s %-14s %6.1f um from its pin, moved to (%.3f, %.3f)" \
      [$bterm getName] [$driver getName] $distance [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}]]
  }
  set summary [format "output buffers: %d outputs, %d buffers farther than %.0f um from their pins (farthest %.1f um), %d moved to their pins" \
    $outputs $far_before $::port_buffer_reach $longest $moved]
  puts $report $summary
  close $report
  puts $summary
}
port_buffers_place
