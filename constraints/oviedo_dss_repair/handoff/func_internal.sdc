# OVIEDO-DSS functional mode, exceptions inside the block (ps)
# Read after func_ports.sdc, which sets the periods.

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
# clear arc. A top that times the block flat must time such arcs (in OpenSTA,
# sta::set_preset_clr_arcs_enabled 1), or this bound ends at the
# synchronizer's RESETN pins and the two ports go unchecked.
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
