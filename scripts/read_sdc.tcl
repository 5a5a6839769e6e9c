# One SDC read into a fresh timer with the netlist it constrains

foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)

puts "read_sdc: $::env(READ_SDC)"
read_sdc $::env(READ_SDC)
puts "read_sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
