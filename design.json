{
  "top": "dvse_top",
  "files": [
    "rtl/dvse_pkg.sv",
    "rtl/dvse_apb_slave.sv",
    "rtl/dvse_bank_ctrl.sv",
    "rtl/dvse_bank_pair.sv",
    "rtl/dvse_capture.sv",
    "rtl/dvse_clock_gate.sv",
    "rtl/dvse_clock_mux.sv",
    "rtl/dvse_compare.sv",
    "rtl/dvse_csr.sv",
    "rtl/dvse_decoder.sv",
    "rtl/dvse_expect_delay.sv",
    "rtl/dvse_fail_counters.sv",
    "rtl/dvse_fail_merger.sv",
    "rtl/dvse_fail_record.sv",
    "rtl/dvse_formatter.sv",
    "rtl/dvse_ingest.sv",
    "rtl/dvse_lane.sv",
    "rtl/dvse_lane_csr.sv",
    "rtl/dvse_reset_ctrl.sv",
    "rtl/dvse_reset_sync.sv",
    "rtl/dvse_sram_256x128.sv",
    "rtl/dvse_stall_ctrl.sv",
    "rtl/dvse_sync.sv",
    "rtl/dvse_test_clock_mux.sv",
    "rtl/dvse_top.sv",
    "rtl/dvse_vector_fifo.sv"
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
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dvse_tb",
    "files": [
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
  "macros": [
    "fakeram_256x128",
    "dvse_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/dvse_top.tcl",
    "sdc": [
      "constraints/dvse_top.lockstep.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lockstep_rows_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
