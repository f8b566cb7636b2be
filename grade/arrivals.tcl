# Planned clock arrivals of the 1.28 GHz grade (ps, against the ungated registers)

# Hit banks early, for the walker's compare behind the read
set_clock_latency -60 [get_pins u_store.u_bank*_st*.u_macro/clk]

# Per-event shift amounts early, for their fanout trees
set_clock_latency -40 [get_pins u_features.fshift*/CLK]
set_clock_latency -40 [get_pins u_extrap.extrap_shift*/CLK]

# Neuron sums late, into the slack of the activation stage
set_clock_latency 30 [get_pins u_hidden.neuron*.u_neuron.sum*/CLK]
