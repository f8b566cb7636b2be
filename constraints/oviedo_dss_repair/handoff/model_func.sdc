# Timing model of oviedo_dss, functional mode (ps)

# Clocks
# No driving cell, load or port delay here. write_timing_model would count a
# driving cell on a clock port into every arc of the model.
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name fabric_clk -period 3333 [get_ports fabric_clk]
set_propagated_clock [all_clocks]

# Scan enable
# Held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Resets
# core_rst_n reaches hit_tready and seed_tvalid, and each reset the registers
# behind its synchronizer, only through the synchronizers' clear arcs. OpenSTA
# times those arcs only when asked, and without them the model has no arc from
# core_rst_n to the two ports.
sta::set_preset_clr_arcs_enabled 1
