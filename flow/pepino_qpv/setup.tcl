# Top setup

set level pepino_qpv
set build_dir build/$level
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/$level/synth/$level.v"}]
set sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "constraints/${level}_func.sdc"}]
set macro_views {fakeregfile_64x64}
set block_lefs {
  build/qpv_lane/abstract/qpv_lane.lef
  build/qpv_budget/abstract/qpv_budget.lef
  views/droop_temp_sensor.lef
}
set block_libs {
  build/qpv_lane/abstract/qpv_lane_CORNER.lib
  build/qpv_budget/abstract/qpv_budget_CORNER.lib
  views/droop_temp_sensor_corner.lib
}
source flow/common/views.tcl

# Read the saved stage or the synthesized netlist
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_verilog $netlist
  link_design $level
}
read_sdc $sdc

# Apply the router's own settings of the level
if {[info exists ::env(PNR_SETTINGS)] && [file exists $::env(PNR_SETTINGS)/$level.tcl]} {
  source $::env(PNR_SETTINGS)/$level.tcl
}

# Free scan_en and test_mode from their case analysis
# Repair then gives their nets a buffer tree, which a constant hides, and holds the shift paths of scan_en.
# The enable only moves in shift mode, whose clock is ten times slower, so its paths get ten cycles. Its paths
# into the ring domain would otherwise take the 1 ns bound of the clock crossing, which outranks a multicycle.
# test_mode holds still in every mode, so only its slew is repaired.
proc free_scan_enable {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_ports test_mode]
}
free_scan_enable

# Set wire values and layer limits
# The top routes signals to M7 and keeps M8 and M9 for the mesh, which the platform leaves without resistance.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
set routing_layers {-signal M2-M7 -clock M4-M7}

# Buffer every input that still meets logic directly
# Repair drops the buffer of an input with slack to spare, such as ring_rst_n, while sign-off wants one at each
# switching port, so the buffers put in here are kept from later repair.
#
# A packet input that feeds one register alone takes the delay cell HB4xp67 as its buffer. Its minimum
# delay is 0 ps from the register nearest the tree's mean arrival, which the ingress registers at the far west
# end of the tree follow by 20 to 40 ps, and a plain buffer left one or two delay cells behind it on every bit.
proc buffer_bare_inputs {} {
  set delay_cell HB4xp67_ASAP7_75t_R
  unset_dont_use $delay_cell
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $loads] ref_name]]} {
      continue
    }
    set cell BUFx2_ASAP7_75t_R
    if {[string match pkt_in_* [get_name $port]] && [llength $loads] == 1 && [get_property $loads name] eq "D"} {
      set cell $delay_cell
    }
    set buffer [insert_buffer -net $net -buffer_cell $cell -buffer_name input_buffer -net_name port_buffer_net]
    set_dont_touch $buffer

    # Stand the delay cell beside its register, since its weak output slowed a long wire to 650 ps of slew
    if {$cell eq $delay_cell} {
      set register [sta::sta_to_db_inst [get_cells -of_objects $loads]]
      [sta::sta_to_db_inst $buffer] setLocation {*}[$register getLocation]
    }
    puts "buffered input [get_name $port]"
  }
  set_dont_use $delay_cell
}

# Buffer every output that a partition or the sensor drives directly
# Such a port has no cell of the top to drive it unless repair happens to put one there, while
# sign-off wants a buffer at each switching port. The buffers are kept from later repair.
proc buffer_block_outputs {} {
  foreach port [all_outputs] {
    set net [get_nets -of_objects $port]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [string match *_ASAP7_75t_* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      continue
    }
    set buffer [insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_R -buffer_name output_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    puts "buffered output [get_name $port]"
  }
}
