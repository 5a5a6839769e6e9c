# Banned cells swapped for their replacements

source [file join [file dirname [info script]] load.tcl]

# Frozen layout with the updated kit
extract_and_time 0_frozen
write_cells 0_frozen

# Replacement table
set replacement [dict create]
set handle [open $::env(ECO_REPLACEMENTS)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] old new
  dict set replacement $old $new
}
close $handle
foreach cell $banned {
  if {![dict exists $replacement $cell]} {
    utl::error ECO 11 "$cell is banned and has no row in $::env(ECO_REPLACEMENTS)"
  }
}

remove_fillers
global_route -start_incremental

# Row occupancy
# Each row holds the sorted x extents of its cells, so that a wider
# replacement can be checked against its neighbours.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach y [dict keys $occupied] {
  dict set occupied $y [lsort -integer -index 0 [dict get $occupied $y]]
}

proc row_holds {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  foreach extent [dict get $::rows $y] {
    lassign $extent row0 row1
    if {$x0 >= $row0 && $x1 <= $row1} {
      return 1
    }
  }
  return 0
}

proc free_span {y x0 x1 self} {
  foreach cell [dict get $::occupied $y] {
    lassign $cell left right name
    if {$left >= $x1} {
      break
    }
    if {$right > $x0 && $name ne $self} {
      return 0
    }
  }
  return 1
}

# Swap
# A wider replacement keeps its left edge where the row is free to the right,
# else its right edge where it is free to the left. Only the rest are left to
# the legaliser, which moves nothing else.
set changed [dict create]
set counts [dict create]
set kept_place 0
set shifted 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {$old ni $banned} {
    continue
  }
  set new [dict get $replacement $old]
  if {$new eq "-"} {
    utl::error ECO 12 "[$inst getName] is a $old, which has no allowed replacement"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    utl::error ECO 13 "no LEF view of $new"
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set left [$box xMin]
  set grow [expr {[$master getWidth] - [$box dx]}]
  if {![$inst swapMaster $master]} {
    utl::error ECO 14 "[$inst getName]: $old could not be swapped for $new"
  }
  dict set changed [$inst getName] $old
  dict incr counts "$old -> $new"
  if {$grow <= 0} {
    incr kept_place
    continue
  }
  set name [$inst getName]
  if {[row_holds $y $left [expr {$left + $grow + [$box dx]}]] && [free_span $y [$box xMax] [expr {[$box xMax] + $grow}] $name]} {
    set x $left
    incr kept_place
  } elseif {[row_holds $y [expr {$left - $grow}] [$box xMax]] && [free_span $y [expr {$left - $grow}] $left $name]} {
    set x [expr {$left - $grow}]
    $inst setLocation $x $y
    incr shifted
  } else {
    continue
  }
  # Record the new extent, so that the next swap in the row sees it
  set cells {}
  foreach cell [dict get $occupied $y] {
    if {[lindex $cell 2] eq $name} {
      set cell [list $x [expr {$x + [$master getWidth]}] $name]
    }
    lappend cells $cell
  }
  dict set occupied $y [lsort -integer -index 0 $cells]
}
foreach pair [lsort [dict keys $counts]] {
  puts [format "ECO swap: %-55s %6d" $pair [dict get $counts $pair]]
}
puts "ECO swap: [dict size $changed] cells swapped, $kept_place in place, $shifted shifted left to fit,\
      [expr {[dict size $changed] - $kept_place - $shifted}] left to the legaliser"

place_changed $changed
route_changed $changed 1_swap
global_connect
extract_and_time 1_swap
save_step 1_swap
