set dir $::env(VIEWS_DIR)
set netlist $::env(VIEWS_NETLIST)
set failures 0
proc row {ok name figure} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

set facts {}
set channel [open $::env(VIEWS_FACTS)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set facts {*}$line
  }
}
close $channel

# NETLIST AS THE TOP READS IT
suppress_message STA 1212
foreach lef $::env(PLATFORM_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $dir/$netlist
link_design tbr_top
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set pins [llength [$block getBTerms]]

# The timing netlist holds the cells with signal pins, the physical one every
# cell of the DEF and the two supply ports.
if {$netlist eq "tbr_top.v"} {
  set expected [dict get $facts logic]
  set expected_pins [expr {[dict get $facts pins] - 2}]
} else {
  set expected [dict get $facts instances]
  set expected_pins [dict get $facts pins]
}
row [expr {$instances == $expected && $pins == $expected_pins}] "netlist $netlist" \
  "$instances instances (DEF $expected), $pins ports (DEF $expected_pins)"
if {$netlist ne "tbr_top.v"} {
  exit [expr {$failures > 0}]
}

# SCAN CHAINS
# The chains traced again in the netlist must match the hand-off list in
# ports, clock, length and order.
source [file join [file dirname [info script]] scan_trace.tcl]
set listed {}
set order {}
set channel [open $dir/tbr_top.scan]
foreach line [split [read $channel] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    chain { dict set listed [lindex $words 1] [lrange $words 1 5] }
    flop { dict lappend order [lindex $words 1] [lindex $words 3] }
  }
}
close $channel
if {[catch {trace_scan_chains $block} chains]} {
  row 0 "scan chains" "trace failed: $chains"
  exit 1
}
set differ {}
set flops 0
foreach entry $chains {
  set chain [lindex $entry 0]
  incr flops [lindex $entry 4]
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne [lrange $entry 0 4]
      || ![dict exists $order $chain] || [dict get $order $chain] ne [lindex $entry 5]} {
    lappend differ $chain
  }
}
row [expr {[llength $chains] > 0 && [llength $chains] == [dict size $listed] && [llength $differ] == 0}] "scan chains" \
  "[llength $chains] traced in the netlist ($flops flops), [dict size $listed] listed, [llength $differ] differ[expr {[llength $differ] ? ": $differ" : ""}]"

exit [expr {$failures > 0}]
