{
  "top": "amrum_ppf",
  "files": [
    "rtl/ppf_sync.sv",
    "rtl/ppf_clock_gate.sv",
    "rtl/ppf_sram_256x256.sv",
    "rtl/ppf_sram_256x128.sv",
    "rtl/ppf_rf_64x64.sv",
    "rtl/ppf_rf_128x64.sv",
    "rtl/ppf_tile_queue.sv",
    "rtl/ppf_list_reader.sv",
    "rtl/ppf_read_master.sv",
    "rtl/ppf_csr.sv",
    "rtl/ppf_mbist.sv",
    "rtl/ppf_evict_table.sv",
    "rtl/ppf_link_queue.sv",
    "rtl/ppf_lookahead.sv",
    "rtl/ppf_dir_slice.sv",
    "rtl/ppf_fetch.sv",
    "rtl/ppf_window.sv",
    "rtl/ppf_head.sv",
    "rtl/ppf_lanes.sv",
    "rtl/amrum_ppf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amrum_ppf_tb",
    "files": [
      "tb/ppf_tb_pkg.sv",
      "tb/ppf_tb_resets.sv",
      "tb/ppf_tb_tiles.sv",
      "tb/ppf_tb_l2.sv",
      "tb/ppf_tb_raster.sv",
      "tb/ppf_tb_scoreboard.sv",
      "tb/ppf_tb_csr.sv",
      "tb/amrum_ppf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=peak",
      "+test=idle,bist_offer",
      "+test=evict",
      "+test=axi",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=bist +macro_fault_ns=20000 +macro_fault_bit=93",
      "+test=lookahead",
      "+test=frames",
      "+test=csr,dir_init,lone"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppf_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/amrum_ppf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_triangles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
