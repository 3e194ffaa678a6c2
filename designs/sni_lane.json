{
  "top": "sni_lane",
  "files": [
    "rtl/sni_lane_pkg.sv",
    "rtl/sni_pkg.sv",
    "rtl/sni_bist.sv",
    "rtl/sni_clock_gate.sv",
    "rtl/sni_lane.sv",
    "rtl/sni_lane_buffer.sv",
    "rtl/sni_lane_ctx.sv",
    "rtl/sni_lane_drain.sv",
    "rtl/sni_lane_feed.sv",
    "rtl/sni_lane_merge.sv",
    "rtl/sni_lane_name.sv",
    "rtl/sni_lane_regs.sv",
    "rtl/sni_lane_trim.sv",
    "rtl/sni_lane_walk_exit.sv",
    "rtl/sni_lane_walk_member.sv",
    "rtl/sni_lane_walk_parse.sv",
    "rtl/sni_lane_walk_queue.sv",
    "rtl/sni_lane_walk_strip.sv",
    "rtl/sni_lane_walk_table.sv",
    "rtl/sni_lane_walker.sv",
    "rtl/sni_sram_128x64.sv",
    "rtl/sni_sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "panaro_sni_tb",
    "files": [
      "rtl/sni_lane_pkg.sv",
      "rtl/sni_pkg.sv",
      "rtl/panaro_sni.sv",
      "rtl/sni_ahb.sv",
      "rtl/sni_clk_rst.sv",
      "rtl/sni_clock_mux.sv",
      "rtl/sni_dispatch.sv",
      "rtl/sni_name_out.sv",
      "rtl/sni_name_store.sv",
      "rtl/sni_regs.sv",
      "rtl/sni_reset_sync.sv",
      "rtl/sni_seg_in.sv",
      "rtl/sni_sram_256x256.sv",
      "rtl/sni_sram_64x256.sv",
      "rtl/sni_stage.sv",
      "rtl/sni_sync.sv",
      "tb/sni_hello_gen.sv",
      "tb/sni_ref_model.sv",
      "tb/panaro_sni_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=reorder +seed=1",
      "+test=walker +seed=1",
      "+test=empty_records +seed=1",
      "+test=contexts +seed=1",
      "+test=backpressure +seed=1",
      "+test=rules +seed=1",
      "+test=registers +seed=1",
      "+test=resets +seed=1",
      "+test=bist +seed=1",
      "+test=bist +seed=2 +sram_fault=u_lane2.g_bank1[3].u_bank1_data +expect_fail=30"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/sni_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sni_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}