source flow/views_common.tcl

file mkdir $views_dir
read_db $backend_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LOADS OF AN OUTPUT
# The instance name of every other pin on the output's net, and an empty name for a port.
proc output_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads [lrepeat [llength [$net getBTerms]] ""]
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend loads [[$other getInst] getName]
    }
  }
  return $loads
}

# SPARE MAP
# The same rows as the views step writes, with the role of every spare in use marked. A spare
# is in use when one of its inputs is on a net that no tie cell of its group drives, or when
# its output has a load. A tie cell of a group is in use when it ties a cell outside the group.
set spares {}
set revisions {}
set in_use 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set line [list $name [[$inst getMaster] getName] \
    [format %.2f [expr {double([$box xMin]) / $dbu}]] [format %.2f [expr {double([$box yMin]) / $dbu}]]]
  if {[regexp {^spare_(\d+)_} $name -> group]} {
    set role "spare group $group"
    set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach load [output_loads $iterm] {
          if {!$tie || ![string match spare_${group}_* $load]} {
            set used 1
          }
        }
      } elseif {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match spare_${group}_* [[$other getInst] getName]]
                && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          set used 1
        }
      }
    }
    if {$used} {
      append role ", in use"
      incr in_use
    }
    lappend spares [concat $line [list $role]]
  } elseif {[regexp {^u_tap\.u_revision_(\d+)\.u_tie_(high|low)$} $name -> bit side]} {
    set role open
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [llength [output_loads $iterm]]} {
        set role "drives [[$iterm getNet] getName]"
      }
    }
    lappend revisions [concat $line [list "revision bit $bit, $role"]]
  }
}
if {![llength $spares] || ![llength $revisions]} {
  error "[llength $spares] spare cells and [llength $revisions] revision cells in $backend_dir/final.odb"
}

set map [open $views_dir/${design_top}_spares.tsv w]
puts $map [join {name cell x_um y_um role} "\t"]
foreach line [concat [lsort -index 0 $spares] [lsort -index 0 $revisions]] {
  puts $map [join $line "\t"]
}
close $map
puts "spare map: [llength $spares] spare cells, $in_use of them in use, and [llength $revisions] revision cells"
