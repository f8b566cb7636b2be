{
  "top": "oviedo_dss",
  "files": [
    "rtl/oviedo_pkg.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/hit_ingest.sv",
    "rtl/hit_store.sv",
    "rtl/triplet_enum.sv",
    "rtl/feature_unit.sv",
    "rtl/weight_store.sv",
    "rtl/nn_neuron.sv",
    "rtl/nn_hidden.sv",
    "rtl/nn_output.sv",
    "rtl/window_extrap.sv",
    "rtl/seed_output.sv",
    "rtl/ahb_bridge.sv",
    "rtl/csr_block.sv",
    "rtl/oviedo_dss.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "fabric_clk", "period_ns": 3.333, "target_ns": 3.333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "oviedo_dss_tb",
    "files": ["tb/oviedo_dss_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=normal", "+test=boundary", "+test=limits", "+test=narrow", "+test=workload", "+test=core_reset", "+test=fabric_reset", "+test=ahb_rules", "+test=disable"]
  },
  "spec": "doc/specification.rst",
  "model": "model/oviedo_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
