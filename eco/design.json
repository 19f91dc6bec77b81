{
  "top": "parnaiba_erc",
  "files": [
    "build/eco/rtl/bit_sync.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/ref_pipeline.sv",
    "build/eco/rtl/apb_bridge.sv",
    "build/eco/rtl/config_regs.sv",
    "build/eco/rtl/ray_generator.sv",
    "build/eco/rtl/cordic_vectoring.sv",
    "build/eco/rtl/magnitude_scale.sv",
    "build/eco/rtl/address_unit.sv",
    "build/eco/rtl/request_queue.sv",
    "build/eco/rtl/fill_engine.sv",
    "build/eco/rtl/tile_cache.sv",
    "build/eco/rtl/bicubic_filter.sv",
    "build/eco/rtl/output_packer.sv",
    "build/eco/rtl/parnaiba_erc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "parnaiba_erc_tb",
    "files": ["build/eco/tb/axi_read_fabric.sv", "build/eco/tb/reference_bus_checker.sv",
              "build/eco/tb/fill_slot_checker.sv", "build/eco/tb/parnaiba_erc_tb.sv"],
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
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
