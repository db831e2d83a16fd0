# CLOCK SLEW AT THE TYPICAL CORNER
# Run by the ECO stage (flow/eco.tcl) in an OpenROAD session of its own with
# the typical corner alone, as the sign-off times clock slew: the stage's own
# session holds the slow and fast corners. It reads a database and its SPEF,
# times every register and macro clock pin of every clock at TT, and writes
# to ECO_SLEW_OUT:
#   pin NAME SLEW NET DRIVER     each clock pin over ECO_SLEW_CEILING (ps)
#   worst SLEW PIN COUNT         the worst clock-pin slew, pins over the ceiling
#   resize DRIVER MASTER SLEW    with ECO_SLEW_RESIZE = 1, for each buffer that
#                                drives pins over the ceiling, the first
#                                stronger drive of its own threshold
#                                (flow/clock_window.tcl) that takes every pin
#                                of its net under the ceiling, and the net's
#                                worst slew with it; or 'resize DRIVER NULL
#                                SLEW' when no step does
# Environment: ECO_SLEW_ODB, ECO_SLEW_SPEF, ECO_SLEW_OUT, ECO_SLEW_CEILING,
# ECO_SLEW_RESIZE, ECO_SLEW_LIBS (the typical Liberty files), TBR_SDC_FILE.
foreach name {ECO_SLEW_ODB ECO_SLEW_SPEF ECO_SLEW_OUT ECO_SLEW_CEILING ECO_SLEW_RESIZE ECO_SLEW_LIBS TBR_SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO clock slew: $name is not set"
  }
}
foreach lib $::env(ECO_SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(TBR_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SLEW_SPEF)
source [file join [file dirname [info script]] clock_window.tcl]

set ceiling $::env(ECO_SLEW_CEILING)
set scenes [sta::scenes]
proc pin_slew {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $::scenes max 0 3]
      if {![string is double -strict $slew]} {
        error "ECO clock slew: no slew at [get_full_name $pin] ($slew)"
      }
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
  error "ECO clock slew: no register clock pin found"
}
set out [open $::env(ECO_SLEW_OUT) w]
set worst ""
set over 0
set drivers [dict create]
foreach pin $clock_pins {
  set slew [pin_slew $pin]
  if {$worst eq "" || $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $ceiling} {
    incr over
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
    puts $out "pin [get_full_name $pin] $slew [$net getName] $driver_name"
    if {$driver ne "NULL"} {
      dict set drivers $driver_name [list [$driver getInst] [get_nets -of_objects $pin]]
    }
  }
}
puts $out "worst $worst $worst_pin $over"

if {$::env(ECO_SLEW_RESIZE)} {
  dict for {name entry} $drivers {
    lassign $entry inst net
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set original [$inst getMaster]
    set chosen NULL
    set slew ""
    while {[set master [stronger_buffer $inst]] ne "NULL"} {
      $inst swapMaster $master
      set slew 0.0
      foreach load $loads {
        set slew [expr {max($slew, [pin_slew $load])}]
      }
      if {$slew <= $ceiling} {
        set chosen $master
        break
      }
    }
    $inst swapMaster $original
    puts $out "resize $name [expr {$chosen eq "NULL" ? "NULL" : [$chosen getName]}] [expr {$slew eq "" ? "-" : $slew}]"
  }
}
close $out
