{
  "top": "hoopoe_cm",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_sync.v",
    "rtl/gray_counter.v",
    "rtl/packet_assembler.v",
    "rtl/command_fifo.v",
    "rtl/drop_counter.v",
    "rtl/command_executor.v",
    "rtl/register_file.v",
    "rtl/config_path.v",
    "rtl/input_framer.v",
    "rtl/cluster_finder.v",
    "rtl/slot_allocator.v",
    "rtl/window_crossbar.v",
    "rtl/mask_sram.v",
    "rtl/coincidence.v",
    "rtl/slot_pipeline.v",
    "rtl/declustering.v",
    "rtl/roi_sorter.v",
    "rtl/output_formatter.v",
    "rtl/hoopoe_cm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "cmd_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cmd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoopoe_cm_tb",
    "files": [
      "tb/hoopoe_cm_bench.sv",
      "tb/hoopoe_cm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=clusters",
      "+test=marker",
      "+test=mask_update",
      "+test=mixed",
      "+test=muons",
      "+test=noise_delay",
      "+test=packets",
      "+test=ranks",
      "+test=reset_cmd",
      "+test=reset_main",
      "+test=eco1/overflow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/hoopoe_cm.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
