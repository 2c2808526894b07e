{
  "top": "svct",
  "files": [
    "rtl/svct_pkg.sv",
    "rtl/svct_sram_256x64.sv",
    "rtl/svct_sram_128x64.sv",
    "rtl/svct_clock_gate.sv",
    "rtl/svct_reset_sync.sv",
    "rtl/svct_range_table.sv",
    "rtl/svct_route.sv",
    "rtl/svct_ingress.sv",
    "rtl/svct_req_xbar.sv",
    "rtl/svct_bank.sv",
    "rtl/svct_rsp_xbar.sv",
    "rtl/svct_store.sv",
    "rtl/svct_verdict.sv",
    "rtl/svct_log.sv",
    "rtl/svct_regs.sv",
    "rtl/svct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "svct_tb",
    "files": [
      "tb/svct_ref_pkg.sv",
      "tb/svct_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=setfull",
      "+test=stress",
      "+test=types",
      "+test=routing",
      "+test=log +tag_fault_key=08044",
      "+test=duplicate",
      "+test=axi",
      "+test=fanin",
      "+test=resets",
      "+test=npready"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/svct_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/svct_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
