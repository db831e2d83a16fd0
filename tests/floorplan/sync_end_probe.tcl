# A copy of a database in which the first synchroniser stage found is taken
# out of its chain and hung at the end of chain 7, ahead of scan_out[7].
read_db $::env(IN_ODB)
set block [ord::get_db_block]

proc follow_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$pin eq "SI"} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set stage NULL
foreach inst [$block getInsts] {
  if {[regexp {\.meta_q\$} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set stage $inst
    break
  }
}
if {$stage eq "NULL"} {
  error "no synchroniser stage in $::env(IN_ODB)"
}

# Close the gap in the stage's own chain
set scan_in [$stage findITerm SI]
set before [$scan_in getNet]
foreach next [follow_buffers [[$stage findITerm QN] getNet]] {
  $next disconnect
  $next connect $before
}

# Hang the stage after the last flop of chain 7
set scan_out [$block findBTerm "scan_out\[7\]"]
set last [$scan_out getNet]
$scan_out disconnect
$scan_in disconnect
$scan_in connect $last
$scan_out connect [[$stage findITerm QN] getNet]
puts "probe: [$stage getName] now ends chain 7"
write_db $::env(OUT_ODB)
