# Abstract and supply netlist

foreach name {INPUT_DB OUTPUT_LEF OUTPUT_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 2
  }
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
puts "views: read [$block getName] from $::env(INPUT_DB)"

# Give each supply without pins the straps of its top layer as pins
# The top's grid has no supply pins, since the bumps feed it. The abstract would then show every
# supply shape of every layer as pin, and the netlist would have no supply ports. The database is
# not written back.
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  set top_layer ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
          && ($top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel])} {
        set top_layer $layer
      }
    }
  }
  if {$top_layer eq ""} {
    puts "views: [$net getName] has no straps"
    exit 1
  }
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setIoType INOUT
  $bterm setSigType $type
  set bpin [odb::dbBPin_create $bterm]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_layer} {
        odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts "views: [$net getName] pins on $count [$top_layer getName] straps"
}

# Write the pins and the obstructions of every occupied layer
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
puts "views: wrote $::env(OUTPUT_LEF)"

# Write the netlist with its supply ports
write_verilog -include_pwr_gnd $::env(OUTPUT_NETLIST)
puts "views: wrote $::env(OUTPUT_NETLIST)"
