# Pin placement of rebec_prs by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set street_bottom [expr {($core_bottom + $core_top - $::env(FP_STREET_HEIGHT)) / 2.0}]
set street_top [expr {$street_bottom + $::env(FP_STREET_HEIGHT)}]
set street_middle [expr {($street_bottom + $street_top) / 2.0}]

# Pins stand three tracks apart on M4 (east and west) and M5 (south).
set horizontal_layer $::env(PIN_LAYER_HORIZONTAL)
set vertical_layer $::env(PIN_LAYER_VERTICAL)
set pitch 0.144

proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc on_track {value} {
  set track 0.048
  set offset 0.012
  return [expr {$offset + round(($value - $offset) / $track) * $track}]
}

proc place_column {names x y_start step layer} {
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [on_track $y]] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

proc place_row {names y x_start step layer} {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [on_track $x] $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# West edge: FFT input around the street, clock and reset in its middle
set fft_tags [concat fft_valid [bus_bits fft_frame*] [bus_bits fft_slot*] [bus_bits fft_symbol*] \
  [bus_bits fft_prb*] [bus_bits fft_sc*]]
set fft_data [bus_bits fft_data*]
set west_pins [concat [lrange $fft_data 0 63] $fft_tags core_clk core_rst_n [lrange $fft_data 64 127]]
set west_start [expr {$street_middle - ([llength $west_pins] - 1) * $pitch / 2.0}]
place_column $west_pins 0.0 $west_start $pitch $horizontal_layer

# East edge: pass-through above the street, estimate drain below it
set pass_pins [concat pt_valid pt_puncture [bus_bits pt_frame*] [bus_bits pt_slot*] [bus_bits pt_symbol*] \
  [bus_bits pt_prb*] [bus_bits pt_sc*] [bus_bits pt_data*]]
place_column $pass_pins $die_right [expr {$street_top + $pitch}] $pitch $horizontal_layer

set drain_pins [concat est_valid est_last [bus_bits est_resource*] [bus_bits est_antenna*] \
  [bus_bits est_word*] [bus_bits est_data*]]
place_column $drain_pins $die_right [expr {$street_bottom - $pitch}] [expr {-$pitch}] $horizontal_layer

# South edge: AHB, interrupt, fabric clock and test under the west region
set south_pins [concat ahb_hresetn ahb_hsel ahb_htrans\[1\] ahb_htrans\[0\] ahb_hwrite ahb_hready \
  [bus_bits ahb_hsize*] [bus_bits ahb_haddr*] [bus_bits ahb_hwdata*] fab_clk \
  ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata*] irq \
  test_mode test_se test_bist_en test_bist_done test_bist_fail [bus_bits test_si*] [bus_bits test_so*]]
set south_start [expr {$core_left + ($::env(FP_WEST_WIDTH) - ([llength $south_pins] - 1) * $pitch) / 2.0}]
place_row $south_pins 0.0 $south_start $pitch $vertical_layer
