# Build folder and constraints of the configuration
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/oviedo_dss"}]
set flow_constraints [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
