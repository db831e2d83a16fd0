lassign $argv corner flat_tsv box_tsv optimism_limit pessimism_limit sdc

# A model has no place for set_max_delay -ignore_clock_latency: its setup
# arc credits the clock latency that the bound leaves out. Ports under such
# a bound are reported but not judged.
set unmodelled {}
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach line [split $text "\n"] {
  if {[string match "set_max_delay*-ignore_clock_latency*" $line]} {
    foreach {-> name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      lappend unmodelled $name
    }
  }
}

proc load {path} {
  set table {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
      lassign [split $line "\t"] name direction setup hold
      dict set table $name [list $direction $setup $hold]
    }
  }
  close $channel
  return $table
}
proc constrained {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

set flat [load $flat_tsv]
set box [load $box_tsv]
set failures 0
set lines {}
set notes {}

# Ports timed in one run only
set one_sided {}
dict for {name entry} $flat {
  if {![dict exists $box $name]} {
    lappend one_sided $name
    continue
  }
  foreach index {1 2} {
    if {[constrained [lindex $entry $index]] != [constrained [lindex [dict get $box $name] $index]]} {
      lappend one_sided $name
    }
  }
}
set one_sided [lsort -unique $one_sided]
set ok [expr {[dict size $flat] > 0 && [dict size $flat] == [dict size $box] && [llength $one_sided] == 0}]
incr failures [expr {!$ok}]
lappend lines [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] "$corner ports" \
  "[dict size $flat] flat, [dict size $box] black box, [llength $one_sided] timed in one run only[expr {[llength $one_sided] ? ": [lrange $one_sided 0 4]" : ""}]"]

# Slack difference, black box minus flat, per check and direction. A
# positive difference is optimism of the model, a negative one pessimism.
foreach {index check} {1 setup 2 hold} {
  foreach direction {input output} {
    set count 0
    set optimism 0.0
    set optimism_port -
    set pessimism 0.0
    set pessimism_port -
    set over 0
    set flat_worst 1e30
    set box_worst 1e30
    dict for {name entry} $flat {
      if {[lindex $entry 0] ne $direction || ![dict exists $box $name]} continue
      set a [lindex $entry $index]
      set b [lindex [dict get $box $name] $index]
      if {![constrained $a] || ![constrained $b]} continue
      if {$name in $unmodelled} {
        lappend notes [format "NOTE %-28s %s" "$corner $check $name" \
          [format "flat %.1f, box %.1f ps, not judged: set_max_delay -ignore_clock_latency" $a $b]]
        continue
      }
      incr count
      set difference [expr {$b - $a}]
      if {$difference > $optimism} {
        set optimism $difference
        set optimism_port $name
      }
      if {$difference < $pessimism} {
        set pessimism $difference
        set pessimism_port $name
      }
      if {$difference > $optimism_limit || $difference < -$pessimism_limit} {
        incr over
      }
      set flat_worst [expr {min($flat_worst, $a)}]
      set box_worst [expr {min($box_worst, $b)}]
    }
    set ok [expr {$count > 0 && $over == 0}]
    incr failures [expr {!$ok}]
    lappend lines [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] "$corner $check $direction" \
      [format "%d ports, worst flat %.1f, box %.1f ps, optimism %+.1f ps (%s), pessimism %+.1f ps (%s), %d outside" \
        $count $flat_worst $box_worst $optimism $optimism_port $pessimism $pessimism_port $over]]
  }
}
puts [join [concat $lines $notes] "\n"]
exit [expr {$failures > 0}]
