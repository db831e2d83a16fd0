# ROUTED DATABASE WITH PARASITICS
suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The caller names the SDC commands to leave out (drop). set_driving_cell
# always goes: write_timing_model keeps the clock port's driver and would add
# its delay to every arc, and the top drives the ports with its own cells.
set sdc_name [file rootname [file tail $::env(VIEWS_SDC)]]
set channel [open $::env(VIEWS_SDC)]
set lines {}
set dropped {}
foreach line [split [read $channel] "\n"] {
  set command [lindex [regexp -inline {^\s*(\w+)} $line] 1]
  if {$command in $drop} {
    dict incr dropped $command
    continue
  }
  lappend lines $line
}
close $channel
set views_sdc $::env(VIEWS_WORK)/${sdc_name}_views.sdc
set channel [open $views_sdc w]
puts $channel [join $lines "\n"]
close $channel
puts "Constraints $sdc_name: left out [expr {[dict size $dropped] ? $dropped : "nothing"}]"

set ::clock_tree_built 1
read_sdc $views_sdc
