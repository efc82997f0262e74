# Power grid

source $::env(FLOW_DIR)/scripts/open.tcl

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on the M6 straps for the top's M7
# The M6 pitch is a multiple of 4 rows, and the M5 straps cross every M6 strap.
define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 0.513
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}
pdngen

# Fail on an unconnected supply, and on a fixed cell or macro placed illegally
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
source $::env(FLOW_DIR)/scripts/fixed_check.tcl

write_db $::env(OUTPUT_DB)
