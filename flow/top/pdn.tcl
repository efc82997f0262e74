# Top power grid

source $::env(FLOW_DIR)/scripts/open.tcl

# Connect every supply pin, the partitions' and SRAMs' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5, M6 straps under the top's own cells, as in the partition
# Over the partitions these layers are blocked by the abstract, so the straps stop at their edges.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die, and the M8, M9 mesh that the bumps feed
# M7 also carries the top's signals, so its straps take about a tenth of its tracks.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7

# Connect the layers
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules of
# the kit's deck, so their cut pitch is set by hand.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins to the M7 straps above them
define_pdn_grid -name partition -macro -cells tte_peer -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Fail on an unconnected supply
# The grid has no pins of its own: the bumps of the specification feed it, at signoff's power sources.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Fail on an illegal macro: outside the core, off the sites or rows, or overlapping another
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "pdn: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "pdn: $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    error "pdn: $name is off the placement sites"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "pdn: $name overlaps [$other getName]"
    }
  }
}
puts "pdn: [llength $macros] macros fixed on the sites, inside the core, apart"

write_db $::env(OUTPUT_DB)
