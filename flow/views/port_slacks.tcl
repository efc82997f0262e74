# Worst slack at each port

# Write the worst setup and hold slack of the paths from each input and to each output
# Each is taken for a rising and a falling edge at the port on its own, so that a fault on the
# edge that does not bind still shows. A port on which no path is timed gets "none", so that a
# lost constraint shows as a difference.
proc write_port_slacks {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file_name w]
  set count 0
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    set end [expr {$direction eq "input" ? "from" : "to"}]
    foreach check {max min} {
      foreach edge {rise fall} {
        set worst none
        foreach path [find_timing_paths -${edge}_$end $object -path_delay $check -group_path_count 1 \
            -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {[string is double -strict $slack] && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
          }
        }
        if {$worst ne "none"} {
          set worst [format %.2f $worst]
        }
        puts $out "$port $direction $check $edge $worst"
      }
    }
    incr count
  }
  close $out
  puts "views: wrote the worst slack of $count ports to $file_name"
}
