{
  "top": "mysore_vlpi",
  "files": [
    "build/spare/rtl/vlpi_pkg.sv",
    "build/spare/rtl/reset_sync.sv",
    "build/spare/rtl/sync_2ff.sv",
    "build/spare/rtl/clock_gate.sv",
    "build/spare/rtl/sram_256x64.sv",
    "build/spare/rtl/sram_256x128.sv",
    "build/spare/rtl/sram_256x34.sv",
    "build/spare/rtl/axi_master.sv",
    "build/spare/rtl/ring_if.sv",
    "build/spare/rtl/reg_file.sv",
    "build/spare/rtl/mbist.sv",
    "build/spare/rtl/ingress_queue.sv",
    "build/spare/rtl/cmd_unit.sv",
    "build/spare/rtl/event_pipe.sv",
    "build/spare/rtl/vpe_cache.sv",
    "build/spare/rtl/cfg_cache.sv",
    "build/spare/rtl/pend_cache.sv",
    "build/spare/rtl/recount.sv",
    "build/spare/rtl/doorbell_check.sv",
    "build/spare/rtl/out_queue.sv",
    "build/spare/rtl/mysore_vlpi.sv"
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
      "build/spare/tb/tb_pkg.sv",
      "build/spare/tb/axi_mem.sv",
      "build/spare/tb/axi_monitor.sv",
      "build/spare/tb/mysore_vlpi_tb.sv"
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
  "model": "build/spare/tb/tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spare/config.mk",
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
