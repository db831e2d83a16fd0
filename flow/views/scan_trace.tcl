# SCAN CHAIN TRACE
# Repair puts buffers, hold delay cells and inverters between the stages, so
# the trace passes through them. A flop's clock is the port that its CLK pin
# reaches back through the tree's buffers, inverters and clock gates.

proc scan_loads {net} {
  set stages {}
  set reached_out ""
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set reached_out [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend stages $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $stages $reached_out]
}

proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set port ""
  for {set depth 0} {$depth < 64 && $port eq ""} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  set clock_of_net($start) $port
  return $port
}

# Returns {chain scan_in scan_out clock length flops} for each chain. The
# flops carry their netlist names, without the database's escapes.
proc trace_scan_chains {block} {
  set chains {}
  set chained {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set scan_out ""
    while {$net ne "NULL"} {
      lassign [scan_loads $net] stages reached_out
      if {$reached_out ne "" && [llength $stages] == 0} {
        set scan_out $reached_out
        break
      }
      if {[llength $stages] != 1 || $reached_out ne ""} {
        error "chain $chain: [llength $stages] scan inputs after [expr {[llength $flops] ? [lindex $flops end] : "scan_in\[$chain\]"}]"
      }
      set inst [lindex $stages 0]
      if {[dict exists $chained [$inst getName]]} {
        error "chain $chain: [$inst getName] is on two chains"
      }
      dict set chained [$inst getName] 1
      lappend flops [string map {\\ {}} [$inst getName]]
      dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
      set net [[$inst findITerm QN] getNet]
    }
    if {$scan_out eq ""} {
      error "chain $chain ends without reaching a scan_out port"
    }
    lappend chains [list $chain "scan_in\[$chain\]" $scan_out [join [dict keys $clocks] ,] [llength $flops] $flops]
  }
  return $chains
}
