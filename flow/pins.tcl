# Pin placement of rebec_prs from the pin order file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Read the file
set handle [open $::env(PIN_ORDER)]
set rows {}
set header_read 0
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  set fields [lmap field [split $line ,] { string trim $field }]
  if {!$header_read} {
    if {$fields ne {pin edge order layer position}} {
      utl::error FLW 981 "$::env(PIN_ORDER):$line_number: columns $fields, expected pin edge order layer position"
    }
    set header_read 1
    continue
  }
  if {[llength $fields] != 5} {
    utl::error FLW 982 "$::env(PIN_ORDER):$line_number: [llength $fields] fields, 5 expected"
  }
  lappend rows [linsert $fields end $line_number]
}
close $handle

# Every signal port exactly once, on a layer that runs along its edge
set listed [dict create]
set orders [dict create]
foreach row $rows {
  lassign $row name edge order layer position line_number
  set where "$::env(PIN_ORDER):$line_number"
  if {[dict exists $listed $name]} {
    utl::error FLW 983 "$where: pin $name listed twice"
  }
  dict set listed $name $row
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 984 "$where: $name is no port of [$block getName]"
  }
  if {$edge ni {west east south north}} {
    utl::error FLW 985 "$where: edge $edge of $name is none of west, east, south and north"
  }
  set routing_layer [$tech findLayer $layer]
  if {$routing_layer eq "NULL" || [$routing_layer getType] ne "ROUTING"} {
    utl::error FLW 986 "$where: $layer of $name is no routing layer"
  }
  set wanted [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {[$routing_layer getDirection] ne $wanted} {
    utl::error FLW 987 "$where: $layer runs [$routing_layer getDirection], and a pin on the $edge edge needs a $wanted layer"
  }
  set length [expr {$edge in {west east} ? $die_top - $die_bottom : $die_right - $die_left}]
  if {![string is double -strict $position] || $position <= 0 || $position >= $length} {
    utl::error FLW 988 "$where: position $position of $name lies off the $edge edge (0 to $length um)"
  }
  if {![string is integer -strict $order]} {
    utl::error FLW 989 "$where: order $order of $name is no whole number"
  }
  dict lappend orders $edge [list $order $position $name]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    utl::error FLW 990 "port [$bterm getName] is missing from $::env(PIN_ORDER)"
  }
}

# Orders run 1 to n along each edge, positions with them
dict for {edge entries} $orders {
  set entries [lsort -integer -index 0 $entries]
  set expected 1
  set previous ""
  foreach entry $entries {
    lassign $entry order position name
    if {$order != $expected} {
      utl::error FLW 991 "orders on the $edge edge skip or repeat at $name (order $order, $expected expected)"
    }
    if {$previous ne "" && $position <= [lindex $previous 1]} {
      utl::error FLW 992 "$name (order $order) does not lie beyond [lindex $previous 2] on the $edge edge"
    }
    set previous $entry
    incr expected
  }
}

# Place each pin
foreach row $rows {
  lassign $row name edge order layer position
  switch $edge {
    west  { set location [list $die_left $position] }
    east  { set location [list $die_right $position] }
    south { set location [list $position $die_bottom] }
    north { set location [list $position $die_top] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Read each pin back
# place_pin moves a pin that is off its layer's tracks without failing, so
# a hand-edited position is caught here rather than in a later check.
foreach row $rows {
  lassign $row name edge order layer position line_number
  set box [[$block findBTerm $name] getBBox]
  if {$edge in {west east}} {
    set placed [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set placed [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  if {abs($placed - $position * $dbu) > 0.5} {
    utl::error FLW 993 "$::env(PIN_ORDER):$line_number: $name landed at [expr {$placed / $dbu}] um, not at $position um: put it on a $layer track"
  }
}
utl::info FLW 994 "[llength $rows] pins placed as $::env(PIN_ORDER) gives"
