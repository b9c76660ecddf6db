{
  "top": "sqm_top",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/rx_clock_mux.sv",
    "rtl/rate_control.sv",
    "rtl/rx_input.sv",
    "rtl/fcs_check.sv",
    "rtl/frame_parser.sv",
    "rtl/word_delay.sv",
    "rtl/frame_writer.sv",
    "rtl/port_stats.sv",
    "rtl/desc_fifo.sv",
    "rtl/time_bound.sv",
    "rtl/sqm_port.sv",
    "rtl/core_clock_mux.sv",
    "rtl/frame_fifo_half.sv",
    "rtl/bitmap_ram.sv",
    "rtl/register_file.sv",
    "rtl/apb_regs.sv",
    "rtl/tas_pop_select.sv",
    "rtl/tas_stale_vector.sv",
    "rtl/tas_event_counter.sv",
    "rtl/tas_gap_counter.sv",
    "rtl/tas_engine.sv",
    "rtl/fifo_read.sv",
    "rtl/merge_compare.sv",
    "rtl/merge_tree.sv",
    "rtl/read_spine.sv",
    "rtl/egress_assembler.sv",
    "rtl/sqm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "rx0_fast_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "rx0_slow_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "rx1_fast_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "rx1_slow_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "rx2_fast_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "rx2_slow_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "rx3_fast_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "rx3_slow_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "rx4_fast_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "rx4_slow_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "rx5_fast_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "rx5_slow_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "rx6_fast_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "rx6_slow_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "rx7_fast_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "rx7_slow_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sqm_tb",
    "files": [
      "model/sqm_model.sv",
      "tb/sqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ab_lossless+fifo_limits",
      "+test=sizes_errors",
      "+test=window",
      "+test=rx_resets+rx_reset_split+reset_at_pop",
      "+test=core_reset",
      "+test=apb_reset+rate_switch+counter_withdraw",
      "+test=resets_together+bound_after_reset",
      "+test=merge_order+enable_in_frame",
      "+test=review_cases",
      "+test=feed_timeout +rate=fast",
      "+test=feed_timeout +rate=slow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sqm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "sqm_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sqm_top/config.mk",
    "sdc": [
      "constraints/sqm_top/fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
