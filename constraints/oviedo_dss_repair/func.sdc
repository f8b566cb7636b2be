# OVIEDO-DSS release 1.2 with its repairs, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
set core_period 833.3
set fabric_period 3333

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# Held low in functional operation. Shift timing, scan_en included, is the
# shift mode's.
set_case_analysis 0 [get_ports scan_en]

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

# Hit stream, core_clk
set core_io [at_mean_arrival core_clk]
set hit_inputs [get_ports {hit_tvalid hit_tdata[*] hit_tlast}]

set_input_delay {*}$core_io -max 290 $hit_inputs
set_input_delay {*}$core_io -min 0 $hit_inputs
set_output_delay {*}$core_io -max 290 [get_ports hit_tready]
set_output_delay {*}$core_io -min 0 [get_ports hit_tready]

# Seed stream, core_clk
set seed_outputs [get_ports {seed_tvalid seed_tdata[*] seed_tlast}]

set_output_delay {*}$core_io -max 420 $seed_outputs
set_output_delay {*}$core_io -min 0 $seed_outputs

# AHB-Lite slave, fabric_clk
set fabric_io [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay {*}$fabric_io -max 1650 $ahb_inputs
set_input_delay {*}$fabric_io -min 0 $ahb_inputs
set_output_delay {*}$fabric_io -max 1650 $ahb_outputs
set_output_delay {*}$fabric_io -min 0 $ahb_outputs

# Scan ports
# Chain 15 holds the fabric_clk flip-flops and chains 0 to 14 the core_clk
# ones. A chain's last flip-flop also drives functional logic, so its output
# port is timed in this mode too.
set core_scan [expr {0.4 * $core_period}]
set fabric_scan [expr {0.4 * $fabric_period}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core_io -max $core_scan $core_scan_inputs
set_input_delay {*}$core_io -min 0 $core_scan_inputs
set_output_delay {*}$core_io -max $core_scan $core_scan_outputs
set_output_delay {*}$core_io -min 0 $core_scan_outputs

set_input_delay {*}$fabric_io -max $fabric_scan [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_io -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_io -max $fabric_scan [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_io -min 0 [get_ports {scan_out[15]}]


# Crossings between core_clk and fabric_clk
# The AHB request and its answer cross as a four-phase handshake through
# sync_2ff, with address, data and direction held while the request is high.
# Bound every crossing path to one core period so that the held data settles
# before the request has passed the two synchronizer stages.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Asynchronous resets
# core_rst_n clears the core reset synchronizer at once, and the synchronizer's
# output gates hit_tready and seed_tvalid without a clock edge. Its assertion
# must reach every core register input and both ports within one core cycle,
# whatever the clock phase. Beyond the synchronizer the paths run through its
# clear arc, which OpenSTA times only with sta::set_preset_clr_arcs_enabled 1.
# The flow and make check-reset-bound set it. The sign-off command does not,
# and its sessions end this bound at the synchronizer's RESETN pins.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n clears the fabric reset synchronizer, which holds the bridge's
# fabric side in reset. Its assertion must reach every fabric register input
# within one fabric cycle, again through the synchronizer's clear arc.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# The raw fabric_rst_n forces ahb_hreadyout high through logic alone. Bound it
# like a register-launched output: the bound is one fabric period, from which
# the port's 1650 ps output delay is taken, leaving 1683 ps inside the block.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_ports ahb_hreadyout]
