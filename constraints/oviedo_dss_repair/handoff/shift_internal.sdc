# OVIEDO-DSS scan shift mode, exceptions inside the block (ps)
# Read after shift_ports.sdc, which sets the periods.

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
# their clear arcs, which a top must time for these bounds to reach the ports.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The same bound holds fabric_rst_n in the fabric domain.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# The raw fabric_rst_n forces ahb_hreadyout high through logic alone. The bound
# is one shift period, from which the port's output delay is taken.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_ports ahb_hreadyout]
