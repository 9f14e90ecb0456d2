{
  "top": "leyburn_chip",
  "files": [
    "rtl/leyburn_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/tdm_port.sv",
    "rtl/elastic_buffer.sv",
    "rtl/input_scheduler.sv",
    "rtl/ratio_tracker.sv",
    "rtl/resampler.sv",
    "rtl/linear_interpolator.sv",
    "rtl/modulator_engine.sv",
    "rtl/output_delay.sv",
    "rtl/output_buffer.sv",
    "rtl/spi_target.sv",
    "rtl/register_file.sv",
    "rtl/leyburn_core.sv",
    "rtl/leyburn_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "tdm0_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "tdm1_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "tdm2_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "tdm3_bclk",
      "period_ns": 40.69,
      "target_ns": 40.69
    },
    {
      "port": "dsd_clk",
      "period_ns": 81.38,
      "target_ns": 81.38
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "leyburn_tb",
    "files": [
      "tb/leyburn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=identity",
      "+test=exact_256",
      "+test=exact_64",
      "+test=tracker",
      "+test=table",
      "+test=faults",
      "+test=review",
      "+test=deskew",
      "+test=deskew_same",
      "+test=regroup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/leyburn/chain.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
