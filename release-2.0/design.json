{
  "top": "mysore_vlpi",
  "files": [
    "build/1g/rtl/vlpi_pkg.sv",
    "build/1g/rtl/reset_sync.sv",
    "build/1g/rtl/sync_2ff.sv",
    "build/1g/rtl/clock_gate.sv",
    "build/1g/rtl/sram_256x64.sv",
    "build/1g/rtl/sram_256x128.sv",
    "build/1g/rtl/sram_256x34.sv",
    "build/1g/rtl/axi_master.sv",
    "build/1g/rtl/ring_if.sv",
    "build/1g/rtl/reg_file.sv",
    "build/1g/rtl/mbist.sv",
    "build/1g/rtl/ingress_queue.sv",
    "build/1g/rtl/cmd_unit.sv",
    "build/1g/rtl/event_pipe.sv",
    "build/1g/rtl/vpe_cache.sv",
    "build/1g/rtl/cfg_cache.sv",
    "build/1g/rtl/pend_cache.sv",
    "build/1g/rtl/recount.sv",
    "build/1g/rtl/doorbell_check.sv",
    "build/1g/rtl/out_queue.sv",
    "build/1g/rtl/mysore_vlpi.sv"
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
      "build/1g/tb/tb_pkg.sv",
      "build/1g/tb/axi_mem.sv",
      "build/1g/tb/axi_monitor.sv",
      "build/1g/tb/mysore_vlpi_tb.sv"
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
  "model": "build/1g/tb/tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1g/config.mk",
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
