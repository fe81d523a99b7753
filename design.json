{
  "top": "rotorua_vdec",
  "files": [
    "rtl/vdec_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_fwd.sv",
    "rtl/sync2.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/scan_out_mux.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_core_vdd.sv",
    "rtl/pad_core_vss.sv",
    "rtl/pad_io_vdd.sv",
    "rtl/pad_io_vss.sv",
    "rtl/counter16.sv",
    "rtl/in_fifo.sv",
    "rtl/hdr_parser.sv",
    "rtl/bpc_decoder.sv",
    "rtl/unpack_dequant.sv",
    "rtl/precinct_buf.sv",
    "rtl/lift53.sv",
    "rtl/vid_fifo.sv",
    "rtl/bt1120_raster.sv",
    "rtl/out_fmt.sv",
    "rtl/spi_regs.sv",
    "rtl/scan_stagger.sv",
    "rtl/vdec_core.sv",
    "rtl/rotorua_vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "vid_refclk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_in_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vid_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rotorua_vdec_tb",
    "files": [
      "tb/rotorua_vdec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=corrupt",
      "+test=drops",
      "+test=short",
      "+test=resets +seed=1",
      "+test=reset_min +seed=3",
      "+test=late",
      "+test=spread",
      "+test=spi",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_precinct_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
