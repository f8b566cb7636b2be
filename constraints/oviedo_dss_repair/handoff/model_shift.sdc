# Timing model of oviedo_dss, scan shift mode (ps)

# Clocks
# No driving cell, load or port delay here. write_timing_model would count a
# driving cell on a clock port into every arc of the model.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
