{
  "top": "omolon_tpr",
  "files": [
    "rtl/omolon_tpr.v",
    "rtl/tpr_axil.v",
    "rtl/tpr_checksum.v",
    "rtl/tpr_clock_gate.v",
    "rtl/tpr_clock_reset.v",
    "rtl/tpr_counters.v",
    "rtl/tpr_desc_queue.v",
    "rtl/tpr_egress.v",
    "rtl/tpr_ingress.v",
    "rtl/tpr_merge.v",
    "rtl/tpr_merge_lanes.v",
    "rtl/tpr_merge_unit.v",
    "rtl/tpr_reverse.v",
    "rtl/tpr_rotator.v",
    "rtl/tpr_sram_egress.v",
    "rtl/tpr_sram_flow.v",
    "rtl/tpr_sram_string.v",
    "rtl/tpr_strings.v",
    "rtl/tpr_sync.v",
    "rtl/tpr_sync_level.v",
    "rtl/tpr_tracker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.877,
      "target_ns": 0.877
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "omolon_tpr_tb",
    "files": [
      "tb/tpr_ref_model.sv",
      "tb/tpr_tb_traffic.sv",
      "tb/tpr_tb_verifier.sv",
      "tb/omolon_tpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=merge",
      "+test=limits",
      "+test=tracker",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=backpressure",
      "+test=registers",
      "+test=random",
      "+test=mixed_segments",
      "+test=power_up_reset +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/tpr_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/omolon_tpr.sdc"
    ]
  },
  "goal": {
    "figure": "egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "generated": "written by designs/eco_design.py from design.json; edit design.json, not this file"
}
