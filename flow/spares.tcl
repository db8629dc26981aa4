source flow/common.tcl
load_stage place_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_count [llength $rows]

proc row_at {y} {
  global core row_height row_count
  return [expr {max(0, min($row_count - 1, ($y - [$core yMin]) / $row_height))}]
}

proc snap_to_site {x} {
  global core site_width
  return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# KEEP-OUTS
# The A_DOUT registers and the JTAG port cells were placed at their pins on legal sites
# before global placement, and every other cell lies off the site grid. Those registers,
# the macros' hard keep-outs and every cell placed here are kept clear of.
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_outs $hard_boxes
set pinned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  if {($y - [$core yMin]) % $row_height == 0 && ($x - [$core xMin]) % $site_width == 0} {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr pinned
  }
}
puts "spares: $pinned cells already on legal sites kept clear of"

proc is_free {box} {
  global keep_outs core
  lassign $box x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach other $keep_outs {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 0
    }
  }
  return 1
}

proc place_firm {inst row_index x} {
  global rows keep_outs
  set row [lindex $rows $row_index]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CENTRAL CHANNEL
# Between the hard keep-outs of the two bank columns nearest the middle, from the band's
# south edge to the core's north edge.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_left [$core xMin]
set channel_right [$core xMax]
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
}
foreach box $hard_boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $middle} {
    set channel_left [expr {max($channel_left, $x1)}]
  } elseif {$x0 >= $middle} {
    set channel_right [expr {min($channel_right, $x0)}]
  }
}
puts [format "spares: central channel x %.2f to %.2f um, y %.2f um to the core edge" \
  [expr {double($channel_left) / $dbu}] [expr {double($channel_right) / $dbu}] [expr {double($band_bottom) / $dbu}]]

set held {}

# REVISION CELLS
# Each IDCODE version bit comes from a tie pair, of which one cell drives the bit and the
# other nothing. A metal change that moves the bit to the other cell changes the version,
# so the pair is held as it is and placed side by side in one row, at the bit's load where
# that lies in the central channel.
set revision_high [$db findMaster sg13g2_tiehi]
set revision_low [$db findMaster sg13g2_tielo]

proc signal_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

for {set bit 0} {$bit < $spare_revision_bits} {incr bit} {
  set high [$block findInst u_tap.u_revision_$bit.u_tie_high]
  set low [$block findInst u_tap.u_revision_$bit.u_tie_low]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision bit $bit: u_tap.u_revision_$bit.u_tie_high or u_tie_low is missing"
  }
  if {[$high getMaster] ne $revision_high || [$low getMaster] ne $revision_low} {
    error "revision bit $bit: the pair is [[$high getMaster] getName] and [[$low getMaster] getName], not sg13g2_tiehi and sg13g2_tielo"
  }
  set high_net [[$high findITerm L_HI] getNet]
  set low_net [[$low findITerm L_LO] getNet]
  set high_loads [signal_loads $high_net]
  set low_loads [signal_loads $low_net]
  if {[llength $high_loads] + [llength $low_loads] == 0 || ([llength $high_loads] && [llength $low_loads])} {
    error "revision bit $bit: [llength $high_loads] loads on the high cell and [llength $low_loads] on the low cell, expected loads on exactly one"
  }
  if {[llength $high_loads]} {
    set driver $high
    set bit_net $high_net
    set loads $high_loads
  } else {
    set driver $low
    set bit_net $low_net
    set loads $low_loads
  }
  foreach net [list $high_net $low_net] {
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      error "revision bit $bit: net [$net getName] reaches a port"
    }
  }
  lappend held $high $low $bit_net

  set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  lassign [inst_center [[lindex $loads 0] getInst]] load_x load_y
  set x [snap_to_site [expr {max($channel_left, min($channel_right - $pair_width, $load_x - $pair_width / 2))}]]
  if {$x < $channel_left} {
    incr x $site_width
  }
  set home [row_at [expr {max($band_bottom, $load_y)}]]
  set placed 0
  for {set step 0} {$step < 2 * $row_count && !$placed} {incr step} {
    set row_index [expr {$home + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$row_index < 0 || $row_index >= $row_count} continue
    set y [[[lindex $rows $row_index] getBBox] yMin]
    if {[is_free [list $x $y [expr {$x + $pair_width}] [expr {$y + $row_height}]]]} {
      place_firm $high $row_index $x
      place_firm $low $row_index [expr {$x + [[$high getMaster] getWidth]}]
      set placed 1
    }
  }
  if {!$placed} {
    error "revision bit $bit: no free site in the central channel"
  }
  puts [format "spares: revision bit %d at %.2f %.2f um, %s drives %s (loads: %d)" $bit \
    [expr {double($x) / $dbu}] [expr {double([lindex [$high getLocation] 1]) / $dbu}] \
    [$driver getName] [$bit_net getName] [llength $loads]]
}

# GROUP LAYOUT
# A group fills two rows, the widest cells first into the shorter row, and its inputs are
# shared out between tie cells of at most the fanout limit each.
set group_cells {}
set input_count 0
foreach name $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the library"
  }
  lappend group_cells $master
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr input_count
    }
  }
}
set tie_master [$db findMaster $spare_tie]
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set by_width {}
foreach master [concat $group_cells [lrepeat $tie_count $tie_master]] {
  lappend by_width [list [$master getWidth] $master]
}
set row_width {0 0}
set slots {}
set tie_index 0
foreach item [lsort -integer -decreasing -index 0 $by_width] {
  lassign $item width master
  set row [expr {[lindex $row_width 1] < [lindex $row_width 0] ? 1 : 0}]
  if {$master eq $tie_master} {
    set kind tielo_$tie_index
    incr tie_index
  } else {
    set kind [string range [$master getName] 7 end]
  }
  lappend slots [list $kind $master $row [lindex $row_width $row]]
  lset row_width $row [expr {[lindex $row_width $row] + $width}]
}
set group_extent [tcl::mathfunc::max {*}$row_width]
set group_width [expr {(($group_extent + $site_width - 1) / $site_width) * $site_width}]
set group_height [expr {2 * $row_height}]
set needed [expr {int(ceil($spare_fraction * $spare_logic_cells / [llength $group_cells]))}]
puts [format "spares: %d logic cells and %d ties a group, %.2f x %.2f um; %d groups for %.1f%% of %d logic cells" \
  [llength $group_cells] $tie_count [expr {double($group_width) / $dbu}] [expr {double($group_height) / $dbu}] \
  $needed [expr {100 * $spare_fraction}] $spare_logic_cells]

# LOGIC CELLS
# Global placement leaves a few cells over the macros' keep-outs. They are counted at the
# nearest edge of the keep-out that lies clear of the other keep-outs, where legalization will
# put them. That edge can lie outside the core, where a keep-out meets the core edge, and a
# cell counted there that no site reaches is counted again at the nearest edge inside the
# core. The first rule alone placed release 1.2's spares, which must not move.
proc inside_hard_box {x y} {
  foreach box $::hard_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

set cell_names {}
set cell_xs {}
set cell_ys {}
proc inside_core {x y} {
  global core
  return [expr {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]}]
}

set moved 0
set inner_points [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [inst_center $inst] x y
  set box [inside_hard_box $x $y]
  if {[llength $box]} {
    lassign $box x0 y0 x1 y1
    set edges [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
    set first {}
    set inner {}
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge gap edge_x edge_y
      if {[llength [inside_hard_box $edge_x $edge_y]]} continue
      if {![llength $first]} {
        set first [list $edge_x $edge_y]
      }
      if {[inside_core $edge_x $edge_y]} {
        set inner [list $edge_x $edge_y]
        break
      }
    }
    if {[llength $first]} {
      lassign $first x y
    }
    if {[llength $inner] && $inner ne $first} {
      dict set inner_points [llength $cell_names] $inner
    }
    incr moved
  }
  lappend cell_names [$inst getName]
  lappend cell_xs $x
  lappend cell_ys $y
}
set cell_count [llength $cell_names]
puts "spares: $cell_count logic cells, $moved of them counted at the edge of a keep-out"

# CANDIDATE SITES
# Sites on a grid over the rows, kept where the group is clear of keep-outs by a row and a
# few sites, so that legalization need not move the registers at the pins.
set pitch [expr {round($spare_site_pitch * $dbu)}]
set row_step [expr {max(1, round($spare_site_pitch * $dbu / $row_height))}]
set clearance_x [expr {4 * $site_width}]
set candidates {}
for {set row_index 1} {$row_index + 2 < $row_count} {incr row_index $row_step} {
  set y [[[lindex $rows $row_index] getBBox] yMin]
  for {set step_x [expr {[$core xMin] + $clearance_x}]} {$step_x + $group_width + $clearance_x <= [$core xMax]} {incr step_x $pitch} {
    set x [snap_to_site $step_x]
    set box [list [expr {$x - $clearance_x}] [expr {$y - $row_height}] [expr {$x + $group_width + $clearance_x}] [expr {$y + $group_height + $row_height}]]
    if {[is_free $box]} {
      lappend candidates [list $row_index $x [expr {$x + $group_width / 2}] [expr {$y + $group_height / 2}]]
    }
  }
}
puts "spares: [llength $candidates] candidate sites"

# GREEDY COVER
# Logic cells are binned by position. Each round takes the site that reaches the most
# uncovered cells, by bin centres, and marks the cells within reach of it as covered, by
# exact distance. Only sites near the last choice are scored again.
set bin [expr {round($spare_site_pitch * $dbu)}]

proc bin_key {x y} {
  global bin
  return "[expr {$x / $bin}],[expr {$y / $bin}]"
}

proc bins_within {x y reach} {
  global bin
  set keys {}
  for {set bx [expr {($x - $reach) / $bin}]} {$bx <= ($x + $reach) / $bin} {incr bx} {
    for {set by [expr {($y - $reach) / $bin}]} {$by <= ($y + $reach) / $bin} {incr by} {
      set dx [expr {($bx + 0.5) * $bin - $x}]
      set dy [expr {($by + 0.5) * $bin - $y}]
      if {$dx * $dx + $dy * $dy <= double($reach) * $reach} {
        lappend keys "$bx,$by"
      }
    }
  }
  return $keys
}

proc cover {reach} {
  global candidates cell_xs cell_ys cell_count bin spare_min_pitch dbu
  array set members {}
  set index 0
  foreach x $cell_xs y $cell_ys {
    lappend members([bin_key $x $y]) $index
    incr index
  }
  set remaining $cell_count
  set score {}
  set valid {}
  foreach candidate $candidates {
    lassign $candidate row_index x0 x y
    set sum 0
    foreach key [bins_within $x $y $reach] {
      if {[info exists members($key)]} { incr sum [llength $members($key)] }
    }
    lappend score $sum
    lappend valid 1
  }
  set chosen {}
  set min_pitch [expr {$spare_min_pitch * $dbu}]
  while {$remaining > 0} {
    set best -1
    set best_score 0
    set index 0
    foreach sum $score ok $valid {
      if {$ok && $sum > $best_score} {
        set best $index
        set best_score $sum
      }
      incr index
    }
    if {$best < 0} {
      # When bin centres miss the last cells, the site that reaches most of them is taken.
      set counts [dict create]
      foreach {key list} [array get members] {
        foreach cell $list {
          set cx [lindex $cell_xs $cell]
          set cy [lindex $cell_ys $cell]
          set index 0
          foreach candidate $candidates ok $valid {
            lassign $candidate row_index x0 x y
            if {$ok && hypot($x - $cx, $y - $cy) <= $reach} { dict incr counts $index }
            incr index
          }
        }
      }
      if {![dict size $counts]} {
        set missed {}
        foreach {key list} [array get members] {
          lappend missed {*}$list
        }
        return [list $chosen [lsort -integer $missed]]
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
    lassign [lindex $candidates $best] row_index x0 gx gy

    # Cells within reach, by exact distance.
    set gained 0
    foreach key [bins_within $gx $gy [expr {$reach + $bin}]] {
      if {![info exists members($key)]} continue
      set kept {}
      foreach cell $members($key) {
        if {hypot([lindex $cell_xs $cell] - $gx, [lindex $cell_ys $cell] - $gy) <= $reach} {
          incr gained
        } else {
          lappend kept $cell
        }
      }
      if {[llength $kept]} {
        set members($key) $kept
      } else {
        unset members($key)
      }
    }
    if {$gained} {
      lappend chosen [lindex $candidates $best]
      incr remaining -$gained
    }

    # Sites too near the choice drop out, and those within twice the reach are scored again.
    set index 0
    foreach candidate $candidates ok $valid {
      if {$ok} {
        lassign $candidate row_index x0 x y
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$index == $best || ($gained && $distance < $min_pitch)} {
          lset valid $index 0
        } elseif {$distance <= 2 * $reach + 2 * $bin} {
          set sum 0
          foreach key [bins_within $x $y $reach] {
            if {[info exists members($key)]} { incr sum [llength $members($key)] }
          }
          lset score $index $sum
        }
      }
      incr index
    }
  }
  return [list $chosen {}]
}

set reach [expr {round($spare_reach * $dbu)}]
while {1} {
  lassign [cover $reach] groups missed
  set recounted 0
  foreach cell $missed {
    if {[dict exists $inner_points $cell]} {
      lassign [dict get $inner_points $cell] x y
      lset cell_xs $cell $x
      lset cell_ys $cell $y
      dict unset inner_points $cell
      incr recounted
    }
  }
  if {$recounted} {
    puts "spares: $recounted logic cells counted again inside the core"
    continue
  }
  if {[llength $missed]} {
    set examples [lmap cell [lrange $missed 0 4] {
      format "%s (%.1f, %.1f um)" [lindex $cell_names $cell] \
        [expr {double([lindex $cell_xs $cell]) / $dbu}] [expr {double([lindex $cell_ys $cell]) / $dbu}]
    }]
    error [format "spares: %d logic cells lie farther than %.1f um from every free site, for example %s" \
      [llength $missed] [expr {double($reach) / $dbu}] [join $examples ", "]]
  }
  puts [format "spares: reach %.1f um covered by %d groups" [expr {double($reach) / $dbu}] [llength $groups]]
  if {[llength $groups] >= $needed} break
  set reach [expr {$reach - round($spare_reach_step * $dbu)}]
  if {$reach <= 0} {
    error "spares: no reach gives $needed groups"
  }
}
if {[llength $groups] > 100} {
  error "spares: [llength $groups] groups do not fit two-digit names"
}

# GROUPS
# Groups are numbered west to east, then south to north. Every input is tied low, so the
# flop is held in reset with its clock and data low. The flop is left free of dont_touch,
# because the tree builder stops on a dont_touch flop (ODB-0370).
set groups [lsort -integer -index 1 [lsort -integer -index 0 $groups]]
set number 0
set centers {}
set spare_logic 0
set spare_ties 0
foreach group $groups {
  lassign $group row_index x0
  set prefix [format spare_%02d $number]
  set ties {}
  set inputs {}
  foreach slot $slots {
    lassign $slot kind master row offset
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    place_firm $inst [expr {$row_index + $row}] [expr {$x0 + $offset}]
    if {$master eq $tie_master} {
      lappend ties $inst
      incr spare_ties
    } else {
      incr spare_logic
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs $iterm
        }
      }
    }
  }
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie_index * $spare_tie_fanout}] [expr {($tie_index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
  if {[llength $inputs] > $tie_index * $spare_tie_fanout} {
    error "$prefix: [llength $inputs] inputs on $tie_index ties"
  }
  foreach iterm [concat $inputs [lmap tie $ties {$tie findITerm L_LO}]] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      lappend held $inst
    }
  }
  lappend centers [list [expr {$x0 + $group_extent / 2}] [expr {[[[lindex $rows $row_index] getBBox] yMin] + $row_height}]]
  incr number
}

# COVERAGE
set farthest 0.0
set farthest_name ""
foreach name $cell_names x $cell_xs y $cell_ys {
  set nearest 1e18
  foreach center $centers {
    lassign $center gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
  }
}
puts [format "spares: %d groups, %d spare logic cells (%.2f%% of %d), %d ties" \
  [llength $groups] $spare_logic [expr {100.0 * $spare_logic / $spare_logic_cells}] $spare_logic_cells $spare_ties]
puts [format "spares: farthest logic cell %s, %.1f um from a group centre" $farthest_name [expr {$farthest / $dbu}]]

# DONT TOUCH
# global_connect skips dont_touch cells, so the supplies are joined first.
global_connect
foreach object [lsort -unique $held] {
  if {[$object getObjectType] eq "dbInstObj"} {
    foreach pin {VDD VSS} {
      if {[[$object findITerm $pin] getNet] eq "NULL"} {
        error "[$object getName]/$pin is on no supply net"
      }
    }
  }
  $object setDoNotTouch 1
}
puts "spares: dont_touch on [llength [lsort -unique $held]] cells and nets"

save_stage spares
