# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021) once the mesh is there. The values are the extraction rules', in
# kohm/um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NET NAMES
# The clock hooks give each delay cell, macro clock buffer and ungated-branch
# buffer the name of the net it drives. Verilog keeps nets and instances in
# one namespace, so the netlist written next would not compile. Those nets
# take a suffix here, before the final database and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_y"
    incr renamed
  }
}
puts "Nets renamed apart from their drivers: $renamed"
