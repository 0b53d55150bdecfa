{
  "top": "flufftail",
  "files": [
    "rtl/flufftail_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fma_csa32.sv",
    "rtl/fma_csa42.sv",
    "rtl/fma_booth.sv",
    "rtl/fma_multiplier.sv",
    "rtl/fma_prefix_adder.sv",
    "rtl/fma_lzc.sv",
    "rtl/fma_unpack.sv",
    "rtl/fma_exponent.sv",
    "rtl/fma_align.sv",
    "rtl/fma_add.sv",
    "rtl/fma_normalize.sv",
    "rtl/fma_round.sv",
    "rtl/fma_special.sv",
    "rtl/fma_pipe.sv",
    "rtl/bank_ram.sv",
    "rtl/operand_collector.sv",
    "rtl/lane_write_port.sv",
    "rtl/load_buffer.sv",
    "rtl/fma_lane.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/queue_ram.sv",
    "rtl/operation_queue.sv",
    "rtl/uniform_file.sv",
    "rtl/issue_decode.sv",
    "rtl/issue_scoreboard.sv",
    "rtl/issue_reuse_tags.sv",
    "rtl/issue_inflight.sv",
    "rtl/issue_collector.sv",
    "rtl/issue_load_control.sv",
    "rtl/issue_write_control.sv",
    "rtl/issue_stage.sv",
    "rtl/register_port.sv",
    "rtl/control_status.sv",
    "rtl/flufftail.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flufftail_tb",
    "files": [
      "tb/scheduler_driver.sv",
      "tb/load_store_unit.sv",
      "tb/store_checker.sv",
      "tb/register_requester.sv",
      "tb/reset_window.sv",
      "tb/flufftail_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=onepipe",
      "+test=arith",
      "+test=hazards",
      "+test=loads",
      "+test=regport",
      "+test=resets",
      "+test=first_pair"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/flufftail.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fma_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flufftail/setup.tcl",
    "sdc": [
      "constraints/flufftail_func.sdc",
      "constraints/flufftail_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fma_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
