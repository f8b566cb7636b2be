# OVIEDO-DSS release 1.2 with its repairs, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set clock_ports [get_ports {core_clk fabric_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the derate.
foreach sram {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# Every port is held to 40% of its clock's period in shift.
set port_budget [expr {0.4 * $shift_period}]

# Scan chains
# Chain 15 holds the fabric_clk flip-flops and chains 0 to 14 the core_clk ones.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# Core ports, core_clk
set core_io [at_mean_arrival core_clk]
set core_inputs [concat [get_ports {hit_tvalid hit_tdata[*] hit_tlast}] $core_scan_inputs]
set core_outputs [concat [get_ports {hit_tready seed_tvalid seed_tdata[*] seed_tlast}] $core_scan_outputs]

set_input_delay {*}$core_io -max $port_budget $core_inputs
set_input_delay {*}$core_io -min 0 $core_inputs
set_output_delay {*}$core_io -max $port_budget $core_outputs
set_output_delay {*}$core_io -min 0 $core_outputs

# AHB and the fabric chain, fabric_clk
set fabric_io [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[15]}]

set_input_delay {*}$fabric_io -max $port_budget $fabric_inputs
set_input_delay {*}$fabric_io -min 0 $fabric_inputs
set_output_delay {*}$fabric_io -max $port_budget $fabric_outputs
set_output_delay {*}$fabric_io -min 0 $fabric_outputs

# Scan enable
# The tester changes scan_en between shift and capture on its shift clock, and
# it must settle at every SE pin and clock gate in both domains within one
# shift cycle. It is timed against each clock, under the same port budget.
set_input_delay {*}$core_io -max $port_budget [get_ports scan_en]
set_input_delay {*}$core_io -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_io -max $port_budget [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_io -min 0 [get_ports scan_en] -add_delay

# Crossings between core_clk and fabric_clk
# No chain mixes the two domains, so the only register paths between them are
# the functional crossings, which keep their functional bound of one core
# cycle. The bound starts at the registers, because scan_en also reaches the
# other domain and is timed there as an input of that domain.
set_max_delay 833.3 -ignore_clock_latency -from [all_registers -clock fabric_clk] -to [get_clocks core_clk]
set_max_delay 833.3 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks fabric_clk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Asynchronous resets
# Each reset's assertion must reach every register input and the gated stream
# ports within one shift cycle. The ports' output delays are 40% of that cycle,
# so the functional bounds would leave nothing for the ports.
# As in the functional mode, the paths beyond the synchronizers run through
# their clear arcs, which the flow and make check-reset-bound time and the
# sign-off command does not.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The same bound holds fabric_rst_n in the fabric domain.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# The raw fabric_rst_n forces ahb_hreadyout high through logic alone. The bound
# is one shift period, from which the port's output delay is taken.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_ports ahb_hreadyout]
