{
  "top": "wdb",
  "files": [
    "rtl/wdb_pkg.sv",
    "rtl/wdb_sync.sv",
    "rtl/wdb_rstsync.sv",
    "rtl/wdb_cg.sv",
    "rtl/wdb_clamp.sv",
    "rtl/wdb_sram_256x32.sv",
    "rtl/wdb_sram_256x64.sv",
    "rtl/wdb_sram_256x128.sv",
    "rtl/wdb_lane.sv",
    "rtl/wdb_pack.sv",
    "rtl/wdb_dec.sv",
    "rtl/wdb_inslice.sv",
    "rtl/wdb_ingress.sv",
    "rtl/wdb_split.sv",
    "rtl/wdb_mcast.sv",
    "rtl/wdb_cbstore.sv",
    "rtl/wdb_regs.sv",
    "rtl/wdb_cdc.sv",
    "rtl/wdb_pwrseq.sv",
    "rtl/wdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdb_tb",
    "files": [
      "tb/wdb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=all12",
      "+test=flat8",
      "+test=overlap",
      "+test=starve",
      "+test=reload",
      "+test=rst",
      "+test=cfgrst",
      "+test=pwrdown",
      "+test=pwrfast",
      "+test=order",
      "+test=loadcount"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wdb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "wdb_dec"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdb/config.mk",
    "sdc": [
      "constraints/wdb/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
