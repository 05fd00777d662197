{
  "top": "mysore_vlpi",
  "files": [
    "build/eco/rtl/vlpi_pkg.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_256x34.sv",
    "build/eco/rtl/axi_master.sv",
    "build/eco/rtl/ring_if.sv",
    "build/eco/rtl/reg_file.sv",
    "build/eco/rtl/mbist.sv",
    "build/eco/rtl/ingress_queue.sv",
    "build/eco/rtl/cmd_unit.sv",
    "build/eco/rtl/event_pipe.sv",
    "build/eco/rtl/vpe_cache.sv",
    "build/eco/rtl/cfg_cache.sv",
    "build/eco/rtl/pend_cache.sv",
    "build/eco/rtl/recount.sv",
    "build/eco/rtl/doorbell_check.sv",
    "build/eco/rtl/out_queue.sv",
    "build/eco/rtl/mysore_vlpi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/eco/tb/tb_pkg.sv",
      "build/eco/tb/axi_mem.sv",
      "build/eco/tb/axi_monitor.sv",
      "build/eco/tb/mysore_vlpi_tb.sv"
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
  "model": "build/eco/tb/tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
