source flow/views_common.tcl

set corner $::env(VIEW_CORNER)
set setting $::env(PORT_SETTING)
file mkdir $views_dir/ports
read_db $backend_dir/final.odb
remove_supply_ports
read_view_libraries $corner

# CONSTRAINTS
# The SPEF is read before the constraints, so that the budgets count from the same register
# as at sign-off, and again after them, so that the loads reach the reduced nets. The model
# setting drops what the timing models leave to the chip: driving cells and derates.
read_view_parasitics $corner
if {$setting eq "signoff"} {
  read_view_constraints func
} else {
  read_view_constraints func {set_driving_cell}
}
read_view_parasitics $corner
if {$setting eq "model"} {
  unset_timing_derate
}

set table [open $views_dir/ports/${setting}_$corner.tsv w]
proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

set clock_ports {}
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  lappend clock_ports $source
  puts $table [join [list clock [get_name $clock] $source [get_property $clock period]] \t]
}

# SIGN-OFF SETTING
# The worst path to every endpoint, as sign-off lists them, where it starts or ends at a port.
if {$setting eq "signoff"} {
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
      set endpoint [get_full_name [$end pin]]
      set startpoint [get_full_name [get_property $end startpoint]]
      if {[string match */* $endpoint] && [string match */* $startpoint]} continue
      puts $table [join [list path $side [$end check_role] $endpoint $startpoint [ns [$end slack]]] \t]
    }
  }
  close $table
  exit
}

# MODEL SETTING
# For an output, every arrival at the port by launching clock edge, constrained or not, as a
# model reads them. These are read before any search from a port leaves filtered arrivals.
sta::worst_slack -max
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach transition {rise fall} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[[[$path start_path] pin] is_top_level_port]} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set value [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
        puts $table [join [list arc $name $check $transition $clock $clock_edge [ns $value] - [get_full_name [[$path start_path] pin]]] \t]
      }
      $paths finish
    }
  }
}

# For an input, the setup or hold figure of each path from the port: data delay less
# capture latency plus the check.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach transition {rise fall} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        puts $table [join [list arc $name $check $transition [get_name [$edge clock]] $clock_edge [ns $value] [ns [$end slack]] [get_full_name [$end pin]]] \t]
      }
    }
  }
}
close $table
