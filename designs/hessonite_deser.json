{
  "top": "hessonite_deser",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/mbist_controller.sv",
    "rtl/common/ram_256x128.sv",
    "rtl/common/ram_256x64.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/synchronizer.sv",
    "rtl/engine/deser_engine.sv",
    "rtl/engine/engine_beat_buffer.sv",
    "rtl/engine/engine_completion.sv",
    "rtl/engine/engine_desc_cache.sv",
    "rtl/engine/engine_field.sv",
    "rtl/engine/engine_field_check.sv",
    "rtl/engine/engine_find_first.sv",
    "rtl/engine/engine_hazard_window.sv",
    "rtl/engine/engine_pipeline.sv",
    "rtl/engine/engine_round_robin.sv",
    "rtl/engine/engine_scheduler.sv",
    "rtl/engine/engine_varint.sv",
    "rtl/top/axi_write_master.sv",
    "rtl/top/control_registers.sv",
    "rtl/top/descriptor_store.sv",
    "rtl/top/hessonite_deser.sv",
    "rtl/top/ingress_distributor.sv",
    "rtl/top/ingress_queue.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/register_port.sv",
    "rtl/top/test_bridge.sv",
    "rtl/top/write_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_hessonite_deser",
    "files": [
      "tb/tb_axi_memory.sv",
      "tb/tb_cases.sv",
      "tb/tb_hessonite_deser.sv",
      "tb/tb_register_host.sv",
      "tb/tb_stream_source.sv",
      "tb/tb_tap_host.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=short_strings",
      "+test=small_objects",
      "+test=nesting",
      "+test=malformed",
      "+test=resets",
      "+test=backpressure",
      "+test=registers",
      "+test=bist",
      "+test=refills"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "deser_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hessonite_deser/config.mk",
    "sdc": [
      "constraints/hessonite_deser.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retired_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
