{
  "top": "fec3d",
  "files": [
    "rtl/fec3d_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/arrival_store.sv",
    "rtl/clock_gate.sv",
    "rtl/config_handshake.sv",
    "rtl/copy_engine.sv",
    "rtl/core_ready_crossing.sv",
    "rtl/cube_bank.sv",
    "rtl/cube_store.sv",
    "rtl/decode_lane.sv",
    "rtl/decode_sequencer.sv",
    "rtl/decoder_core.sv",
    "rtl/fec3d.sv",
    "rtl/flip_applier.sv",
    "rtl/flip_queue.sv",
    "rtl/gated_register.sv",
    "rtl/gray_count_crossing.sv",
    "rtl/input_stage.sv",
    "rtl/lane_buffer.sv",
    "rtl/line_syndrome.sv",
    "rtl/output_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/result_crossing.sv",
    "rtl/sync_bit.sv",
    "rtl/syndrome_bank.sv",
    "rtl/syndrome_store.sv",
    "rtl/update_arbiter.sv",
    "rtl/update_network.sv",
    "rtl/y_line_former.sv",
    "rtl/z_former.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec3d_tb",
    "files": [
      "tb/fec3d_reference_pkg.sv",
      "tb/fec3d_apb_master.sv",
      "tb/fec3d_input_driver.sv",
      "tb/fec3d_output_monitor.sv",
      "tb/fec3d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overrun",
      "+test=burst",
      "+test=converge_late",
      "+test=framing",
      "+test=rmw_same_entry",
      "+test=apb",
      "+test=resets",
      "+test=reset_cdc",
      "+test=gaps",
      "+test=last_step"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec3d_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec3d_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cube_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
