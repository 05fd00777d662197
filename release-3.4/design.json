{
  "top": "mysore_vlpi",
  "files": [
    "build/banks/rtl/vlpi_pkg.sv",
    "build/banks/rtl/reset_sync.sv",
    "build/banks/rtl/sync_2ff.sv",
    "build/banks/rtl/clock_gate.sv",
    "build/banks/rtl/sram_256x64.sv",
    "build/banks/rtl/sram_256x128.sv",
    "build/banks/rtl/sram_256x34.sv",
    "build/banks/rtl/axi_master.sv",
    "build/banks/rtl/ring_if.sv",
    "build/banks/rtl/reg_file.sv",
    "build/banks/rtl/mbist.sv",
    "build/banks/rtl/ingress_queue.sv",
    "build/banks/rtl/cmd_unit.sv",
    "build/banks/rtl/event_pipe.sv",
    "build/banks/rtl/vpe_cache.sv",
    "build/banks/rtl/cfg_cache.sv",
    "build/banks/rtl/pend_cache.sv",
    "build/banks/rtl/recount.sv",
    "build/banks/rtl/doorbell_check.sv",
    "build/banks/rtl/out_queue.sv",
    "build/banks/rtl/mysore_vlpi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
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
      "port": "rst_por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mysore_vlpi_tb",
    "files": [
      "build/banks/tb/tb_pkg.sv",
      "build/banks/tb/axi_mem.sv",
      "build/banks/tb/axi_monitor.sv",
      "build/banks/tb/mysore_vlpi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=resident",
      "+test=bank",
      "+test=recount",
      "+test=misses",
      "+test=commands",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=bist",
      "+test=workload",
      "+test=random +seed=1",
      "+test=models"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/banks/tb/tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/banks/config.mk",
    "sdc": [
      "constraints/release-2.0/func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
