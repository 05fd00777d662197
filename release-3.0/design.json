{
  "top": "mysore_vlpi",
  "files": [
    "build/compact/rtl/vlpi_pkg.sv",
    "build/compact/rtl/reset_sync.sv",
    "build/compact/rtl/sync_2ff.sv",
    "build/compact/rtl/clock_gate.sv",
    "build/compact/rtl/sram_256x64.sv",
    "build/compact/rtl/sram_256x128.sv",
    "build/compact/rtl/sram_256x34.sv",
    "build/compact/rtl/axi_master.sv",
    "build/compact/rtl/ring_if.sv",
    "build/compact/rtl/reg_file.sv",
    "build/compact/rtl/mbist.sv",
    "build/compact/rtl/ingress_queue.sv",
    "build/compact/rtl/cmd_unit.sv",
    "build/compact/rtl/event_pipe.sv",
    "build/compact/rtl/vpe_cache.sv",
    "build/compact/rtl/cfg_cache.sv",
    "build/compact/rtl/pend_cache.sv",
    "build/compact/rtl/recount.sv",
    "build/compact/rtl/doorbell_check.sv",
    "build/compact/rtl/out_queue.sv",
    "build/compact/rtl/mysore_vlpi.sv"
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
      "build/compact/tb/tb_pkg.sv",
      "build/compact/tb/axi_mem.sv",
      "build/compact/tb/axi_monitor.sv",
      "build/compact/tb/mysore_vlpi_tb.sv"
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
  "model": "build/compact/tb/tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compact/config.mk",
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
