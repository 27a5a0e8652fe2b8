{
  "top": "dpd_observer",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_bank.sv",
    "rtl/basis_generator.sv",
    "rtl/capture_control.sv",
    "rtl/capture_memory.sv",
    "rtl/carry_save_tree.sv",
    "rtl/coefficient_bank.sv",
    "rtl/complex_multiplier.sv",
    "rtl/cordic.sv",
    "rtl/correlator.sv",
    "rtl/dpd_observer.sv",
    "rtl/estimation_engine.sv",
    "rtl/fb_crossing.sv",
    "rtl/fractional_delay.sv",
    "rtl/lms_update.sv",
    "rtl/log_writer.sv",
    "rtl/partial_products.sv",
    "rtl/prefix_adder.sv",
    "rtl/product_scheduler.sv",
    "rtl/reciprocal.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/rls_update.sv",
    "rtl/sample_reader.sv",
    "rtl/sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "obs_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "obs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_observer_tb",
    "files": [
      "tb/dpd_observer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=ring_resets",
      "+test=trigger",
      "+test=crossing",
      "+test=corners",
      "+test=estimation +phase_cases=silent_block +power_cases=power_step",
      "+test=crossing_edge",
      "+test=reset_strobe"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/observer.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capture_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Latency Synchronization Scheme Using Prediction and Avoidance of Synchronization Failure in Heterochronous Clock Domains"
    ]
  }
}
