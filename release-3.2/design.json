{
  "top": "mysore_vlpi",
  "files": [
    "build/fix/rtl/vlpi_pkg.sv",
    "build/fix/rtl/reset_sync.sv",
    "build/fix/rtl/sync_2ff.sv",
    "build/fix/rtl/clock_gate.sv",
    "build/fix/rtl/sram_256x64.sv",
    "build/fix/rtl/sram_256x128.sv",
    "build/fix/rtl/sram_256x34.sv",
    "build/fix/rtl/axi_master.sv",
    "build/fix/rtl/ring_if.sv",
    "build/fix/rtl/reg_file.sv",
    "build/fix/rtl/mbist.sv",
    "build/fix/rtl/ingress_queue.sv",
    "build/fix/rtl/cmd_unit.sv",
    "build/fix/rtl/event_pipe.sv",
    "build/fix/rtl/vpe_cache.sv",
    "build/fix/rtl/cfg_cache.sv",
    "build/fix/rtl/pend_cache.sv",
    "build/fix/rtl/recount.sv",
    "build/fix/rtl/doorbell_check.sv",
    "build/fix/rtl/out_queue.sv",
    "build/fix/rtl/mysore_vlpi.sv"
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
      "build/fix/tb/tb_pkg.sv",
      "build/fix/tb/axi_mem.sv",
      "build/fix/tb/axi_monitor.sv",
      "build/fix/tb/mysore_vlpi_tb.sv"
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
  "model": "build/fix/tb/tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fix/config.mk",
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
