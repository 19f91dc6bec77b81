{
  "top": "parnaiba_erc",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/ref_pipeline.sv",
    "rtl/apb_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/ray_generator.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/magnitude_scale.sv",
    "rtl/address_unit.sv",
    "rtl/request_queue.sv",
    "rtl/fill_engine.sv",
    "rtl/tile_cache.sv",
    "rtl/bicubic_filter.sv",
    "rtl/output_packer.sv",
    "rtl/parnaiba_erc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.75, "target_ns": 0.75},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "parnaiba_erc_tb",
    "files": ["tb/axi_read_fabric.sv", "tb/reference_bus_checker.sv", "tb/fill_slot_checker.sv",
              "tb/parnaiba_erc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=decode_error_reset",
      "+test=seam",
      "+test=pole",
      "+test=chroma",
      "+test=decode_error",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=3",
      "+test=lru"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/erc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
