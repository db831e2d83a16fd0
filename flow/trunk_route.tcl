# THE CLK_CORE TRUNK ON M6 AND M7
# The trunk is what the plan puts on M6 and M7 (doc/plan.rst, Clock plan):
# the clk_core net from its pin to the root buffer, the trunk net from the
# root to every branch buffer, and each branch buffer's tap net to the CLK
# pin of its regional gate or clone and to the input of its ungated
# clk_free buffer. Everything below a gate or an ungated buffer belongs to
# the regional trees and routes as before.
#
# The global router's clock range applies to every clock net that drives no
# register clock pin, the upper levels of the regional trees with them, and
# those had only M7 north and south, which the corridors block (run r07a).
# The router fixes a net's layer range when it first takes the net up, and
# an incremental route keeps it, so the trunk cannot be routed again on
# other layers afterwards (tried on run r15's tree: a trunk net routed
# again incrementally with the ranges set to M6 and M7 came back on M4 and
# M5). Instead the trunk's nets are routed alone first, with both ranges set
# to M6 and M7, and their segments written out; the whole design is then
# routed with the usual ranges, and its segments are read back with the
# trunk's own in place of the trunk nets'. Only via stacks at each pin reach
# below M6.

proc tbr_trunk_nets {} {
  set block [ord::get_db_block]
  set entry [$block findNet clk_core]
  if {$entry eq "NULL"} {
    error "trunk: no clk_core net"
  }
  set trunk {}
  set queue [list $entry]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend trunk $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^clk_(trunk_root|branch_[a-z0-9_]+)$} $name] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"} {
        continue
      } elseif {[string match clk_free_* $name] && $pin eq "A"} {
        continue
      } else {
        error "trunk: unexpected load $name/$pin on [$net getName]"
      }
    }
  }
  return $trunk
}

set ::tbr_trunk_layers M6-M7

# The block's own layer ranges, as set_routing_layers takes them.
proc tbr_layer_range {min_level max_level} {
  set tech [ord::get_db_tech]
  return "[[$tech findRoutingLayer $min_level] getName]-[[$tech findRoutingLayer $max_level] getName]"
}

# The global route of the stage with the trunk on M6 and M7: route_command
# is the router's own command and route_args the stage's arguments. The
# segment files go to dir.
proc tbr_route_with_trunk {route_command route_args dir} {
  set block [ord::get_db_block]
  set signal_layers [tbr_layer_range [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
  set clock_layers [tbr_layer_range [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set names {}
  foreach net [tbr_trunk_nets] {
    lappend names [$net getName]
  }
  file mkdir $dir
  set_nets_to_route $names
  set_routing_layers -signal $::tbr_trunk_layers -clock $::tbr_trunk_layers
  set status [catch {$route_command {*}$route_args} message]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$status} {
    error "trunk: the route of the trunk alone on $::tbr_trunk_layers failed: $message"
  }
  write_global_route_segments $dir/trunk.segs
  # Reading segments also empties the list of nets to route.
  read_global_route_segments $dir/trunk.segs
  $route_command {*}$route_args
  write_global_route_segments $dir/all.segs
  set trunk [tbr_read_segments $dir/trunk.segs]
  foreach name $names {
    if {![dict exists $trunk $name]} {
      error "trunk: no segments for $name in $dir/trunk.segs"
    }
  }
  set merged [tbr_read_segments $dir/all.segs]
  foreach name $names {
    dict set merged $name [dict get $trunk $name]
  }
  set channel [open $dir/merged.segs w]
  dict for {name lines} $merged {
    puts $channel $name
    puts $channel "("
    puts $channel [join $lines "\n"]
    puts $channel ")"
  }
  close $channel
  read_global_route_segments $dir/merged.segs
  # An incremental route with nothing to do saves the routes as guides.
  $route_command -start_incremental
  $route_command -end_incremental
  puts "Trunk: [llength $names] nets routed alone on $::tbr_trunk_layers and kept in the design's global route (other nets: $signal_layers, clock nets: $clock_layers)"
}

proc tbr_read_segments {file} {
  set routes [dict create]
  set channel [open $file]
  set name ""
  while {[gets $channel line] >= 0} {
    if {$line eq "(" || $line eq ""} {
      continue
    } elseif {$line eq ")"} {
      set name ""
    } elseif {$name eq ""} {
      set name $line
      dict set routes $name {}
    } else {
      dict lappend routes $name $line
    }
  }
  close $channel
  return $routes
}

# Global-route length of each trunk net per routing layer, in um, as
# {net {layer um ...} ...}. The router's list is indexed by the technology's
# layer numbers, cut layers included.
proc tbr_trunk_grt_lengths {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set names [$layer getNumber] [list [$layer getName] [$layer getType]]
  }
  set result {}
  foreach net [tbr_trunk_nets] {
    set row {}
    set number 0
    foreach length [grt::route_layer_lengths $net] {
      if {$length > 0} {
        if {![dict exists $names $number]} {
          error "trunk: global-route length on layer number $number, which the technology lacks"
        }
        lassign [dict get $names $number] name type
        if {$type eq "ROUTING"} {
          dict set row $name [expr {double($length) / $dbu}]
        }
      }
      incr number
    }
    lappend result [$net getName] $row
  }
  return $result
}
