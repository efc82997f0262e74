# Clock check fault: one late port register
#
# Read after the functional SDC. The register behind corr_out_valid gets a 60 ps clock wire, more than
# the port register window is wide, so it leaves the window wherever it stood, while the mean of all
# port registers moves by less than a picosecond.

# Find the register behind corr_out_valid
set late_register ""
foreach path_end [find_timing_paths -to [get_ports corr_out_valid] -path_delay max -group_path_count 100 \
    -endpoint_path_count 100] {
  set start [get_property $path_end startpoint]
  if {[llength [get_pins -quiet [get_full_name $start]]]} {
    set late_register [get_full_name [$start instance]]
    break
  }
}
if {$late_register eq ""} {
  error "late_port_register: no register drives corr_out_valid"
}

# Find its clock pin and the pin that drives it
set clock_pin [get_pins $late_register/CLK]
set clock_net [get_nets -of_objects $clock_pin]
set clock_driver [get_pins -of_objects $clock_net -filter "direction == output"]
if {[llength $clock_driver] != 1} {
  error "late_port_register: [get_full_name $clock_net] has [llength $clock_driver] drivers"
}

# Write the wire delay as SDF and read it
proc sdf_name {name} {
  return [join [lmap part [split $name /] { regsub -all {[^A-Za-z0-9_]} $part {\\&} }] /]
}
set sdf_channel [file tempfile sdf_path late_port_register.sdf]
puts $sdf_channel "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"tte_top\") (TIMESCALE 1ps)"
puts $sdf_channel " (CELL (CELLTYPE \"tte_top\") (INSTANCE) (DELAY (ABSOLUTE"
puts $sdf_channel "  (INTERCONNECT [sdf_name [get_full_name $clock_driver]] [sdf_name [get_full_name $clock_pin]] (60::60) (60::60))"
puts $sdf_channel " ))))"
close $sdf_channel
read_sdf $sdf_path
file delete $sdf_path
puts "late_port_register: [get_full_name $clock_pin] is clocked 60 ps late through [get_full_name $clock_driver]"
