# CLOCK WINDOW STEPS
# Shared by the global route's clock window step (flow/global_route_report.tcl)
# and the ECO stage's clock window mend (flow/eco.tcl): the next drive
# strength of a buffer in its own threshold, and the buffers on a clock pin's
# path up to its regional gate.
set ::buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc stronger_buffer {inst} {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    return NULL
  }
  set index [lsearch -exact $::buffer_ladder $size]
  if {$index < 0} {
    return NULL
  }
  foreach next [lrange $::buffer_ladder [expr {$index + 1}] end] {
    set master [[ord::get_db] findMaster ${next}_ASAP7_75t_$vt]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}
proc clock_path_buffers {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set path {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend path $inst
    set iterm [$inst findITerm A]
  }
  return $path
}
