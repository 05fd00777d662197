{
  "top": "mysore_vlpi",
  "files": [
    "build/clear/rtl/vlpi_pkg.sv",
    "build/clear/rtl/reset_sync.sv",
    "build/clear/rtl/sync_2ff.sv",
    "build/clear/rtl/clock_gate.sv",
    "build/clear/rtl/sram_256x64.sv",
    "build/clear/rtl/sram_256x128.sv",
    "build/clear/rtl/sram_256x34.sv",
    "build/clear/rtl/axi_master.sv",
    "build/clear/rtl/ring_if.sv",
    "build/clear/rtl/reg_file.sv",
    "build/clear/rtl/mbist.sv",
    "build/clear/rtl/ingress_queue.sv",
    "build/clear/rtl/cmd_unit.sv",
    "build/clear/rtl/event_pipe.sv",
    "build/clear/rtl/vpe_cache.sv",
    "build/clear/rtl/cfg_cache.sv",
    "build/clear/rtl/pend_cache.sv",
    "build/clear/rtl/recount.sv",
    "build/clear/rtl/doorbell_check.sv",
    "build/clear/rtl/out_queue.sv",
    "build/clear/rtl/mysore_vlpi.sv"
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
      "build/clear/tb/tb_pkg.sv",
      "build/clear/tb/axi_mem.sv",
      "build/clear/tb/axi_monitor.sv",
      "build/clear/tb/mysore_vlpi_tb.sv"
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
  "model": "build/clear/tb/tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clear/config.mk",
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
