{
  "top": "oviedo_dss",
  "files": [
    "build/oviedo_dss_repair/src/rtl/oviedo_pkg.sv",
    "build/oviedo_dss_repair/src/rtl/sram_256x32.sv",
    "build/oviedo_dss_repair/src/rtl/sram_64x256.sv",
    "build/oviedo_dss_repair/src/rtl/sram_256x64.sv",
    "build/oviedo_dss_repair/src/rtl/clock_gate.sv",
    "build/oviedo_dss_repair/src/rtl/sync_2ff.sv",
    "build/oviedo_dss_repair/src/rtl/reset_sync.sv",
    "build/oviedo_dss_repair/src/rtl/hit_ingest.sv",
    "build/oviedo_dss_repair/src/rtl/hit_store.sv",
    "build/oviedo_dss_repair/src/rtl/triplet_enum.sv",
    "build/oviedo_dss_repair/src/rtl/feature_unit.sv",
    "build/oviedo_dss_repair/src/rtl/weight_store.sv",
    "build/oviedo_dss_repair/src/rtl/nn_neuron.sv",
    "build/oviedo_dss_repair/src/rtl/nn_hidden.sv",
    "build/oviedo_dss_repair/src/rtl/nn_output.sv",
    "build/oviedo_dss_repair/src/rtl/window_extrap.sv",
    "build/oviedo_dss_repair/src/rtl/seed_output.sv",
    "build/oviedo_dss_repair/src/rtl/ahb_bridge.sv",
    "build/oviedo_dss_repair/src/rtl/csr_block.sv",
    "build/oviedo_dss_repair/src/rtl/oviedo_dss.sv"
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
    "files": ["build/oviedo_dss_repair/src/tb/oviedo_dss_tb.sv"],
    "inc": [],
    "data": ["build/oviedo_dss_repair/src/tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=normal +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=boundary +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=limits +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=narrow +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=workload +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=core_reset +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=fabric_reset +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=ahb_rules +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=disable +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=counter_clear +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=fabric_reset_edge +cases=build/oviedo_dss_repair/src/tests/cases",
      "+test=event_boundary +cases=build/oviedo_dss_repair/src/tests/cases"
    ]
  },
  "spec": "build/oviedo_dss_repair/src/doc/specification.rst",
  "model": "build/oviedo_dss_repair/src/model/oviedo_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/oviedo_dss_repair/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
