# Clock tree drivers, and register and SRAM power with their data held still

set_thread_count $::env(CLP_THREADS)
foreach lib $::env(CLP_LIBS) {
  read_liberty $lib
}
read_db $::env(CLP_DB)
read_spef $::env(CLP_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(CLP_PORTS)

# Workload activity
# The activity file sets each pin through the timer's own setter, in
# transitions per second. We collect the pins by value instead and set each
# group with one set_power_activity, because one call per pin takes hours on
# a flat block. The first group is read back to check the time unit.
set per_unit 1e-9
proc ::sta::set_power_pin_activity {pin density duty} {
  lappend ::pins_by_activity([list $density $duty]) $pin
  set ::duty_of($pin) $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  lappend ::ports_by_activity([list $density $duty]) $port
}
namespace eval ::so {}
source $::env(CLP_ACTIVITY)
puts "activity read, [array size pins_by_activity] pin groups, [clock format [clock seconds] -format %T]"

foreach key [array names ports_by_activity] {
  lassign $key density duty
  set_power_activity -input_ports $ports_by_activity($key) -density [expr {$density * $per_unit}] -duty $duty
}
foreach key [array names pins_by_activity] {
  lassign $key density duty
  set_power_activity -pins $pins_by_activity($key) -density [expr {$density * $per_unit}] -duty $duty
}
set probe [lindex [lsort -real -decreasing -index 0 [array names pins_by_activity]] 0]
set readback [lindex [get_property [lindex $pins_by_activity($probe) 0] activity] 0]
if {abs($readback - [lindex $probe 0]) > 1e-4 * [lindex $probe 0]} {
  error "activity set as [lindex $probe 0] per second reads back as $readback"
}
puts "activity set, [clock format [clock seconds] -format %T]"

# Tree drivers
proc plain {name} {
  string map {\\ {}} $name
}
set out [open $::env(CLP_TREE) w]
puts $out "net\tdriver\tcell\tsinks"
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr nets
  set drivers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {[llength $drivers] > 1} {
    error "clock net [$net getName] has [llength $drivers] drivers"
  }
  # A net from a port has no driving instance and no row in the power table.
  if {[llength $drivers] == 0} continue
  set inst [lindex $drivers 0]
  puts $out [join [list [plain [$net getName]] [plain [$inst getName]] [[$inst getMaster] getName] $sinks] \t]
}
close $out
puts "clock nets $nets"

# Signed and still power
set scene [sta::cmd_scene]
set registers [all_registers -cells -edge_triggered]
foreach inst $registers {
  set signed([get_full_name $inst]) [sta::instance_power $inst $scene]
}

set held 0
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    lappend held_by_duty($duty_of($pin)) $pin
    incr held
  }
}
foreach duty [array names held_by_duty] {
  set_power_activity -pins $held_by_duty($duty) -density 0.0 -duty $duty
}
puts "held pins $held"

set out [open $::env(CLP_OUT) w]
puts $out "instance\tcell\tsigned_internal_w\tstill_internal_w\tclock_density"
foreach inst $registers {
  set name [get_full_name $inst]
  set clocks [get_pins -of_objects $inst -filter is_register_clock]
  if {[llength $clocks] != 1} {
    error "$name has [llength $clocks] clock pins"
  }
  set still [sta::instance_power $inst $scene]
  set density [lindex [get_property $clocks activity] 0]
  puts $out [join [list [plain $name] [get_property $inst ref_name] [lindex $signed($name) 0] [lindex $still 0] $density] \t]
}
close $out
puts "registers [llength $registers]"
