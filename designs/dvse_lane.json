{
  "top": "dvse_lane",
  "files": [
    "rtl/dvse_pkg.sv",
    "rtl/dvse_sync.sv",
    "rtl/dvse_clock_mux.sv",
    "rtl/dvse_clock_gate.sv",
    "rtl/dvse_vector_fifo.sv",
    "rtl/dvse_formatter.sv",
    "rtl/dvse_capture.sv",
    "rtl/dvse_expect_delay.sv",
    "rtl/dvse_compare.sv",
    "rtl/dvse_fail_counters.sv",
    "rtl/dvse_fail_record.sv",
    "rtl/dvse_lane_csr.sv",
    "rtl/dvse_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pin_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pin_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vec_rst",
      "active": "high",
      "sync": true
    },
    {
      "port": "lane_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "dvse_tb",
    "files": [
      "rtl/dvse_apb_slave.sv",
      "rtl/dvse_bank_ctrl.sv",
      "rtl/dvse_bank_pair.sv",
      "rtl/dvse_csr.sv",
      "rtl/dvse_decoder.sv",
      "rtl/dvse_fail_merger.sv",
      "rtl/dvse_ingest.sv",
      "rtl/dvse_reset_ctrl.sv",
      "rtl/dvse_reset_sync.sv",
      "rtl/dvse_sram_256x128.sv",
      "rtl/dvse_stall_ctrl.sv",
      "rtl/dvse_test_clock_mux.sv",
      "rtl/dvse_top.sv",
      "tb/dvse_tb_pkg.sv",
      "tb/dvse_tb_if.sv",
      "tb/dvse_tb_test_pkg.sv",
      "tb/dvse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=lockstep_rates",
      "+test=freerun_throughput",
      "+test=stream_commands",
      "+test=flush_end_of_test",
      "+test=fail_log_burst",
      "+test=compare_under_stalls",
      "+test=mode_switch +seed=2",
      "+test=pin_clk_stop +seed=3",
      "+test=reset_mid_traffic +seed=4",
      "+test=reset_in_transfer_cycles +seed=5",
      "+test=reset_minimum_length +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dvse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/dvse_lane.tcl",
    "sdc": [
      "constraints/dvse_lane.lockstep.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
