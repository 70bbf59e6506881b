{
  "top": "heron_dir",
  "files": [
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/sram_256x32.sv",
    "build/eco2/src/rtl/sram_128x64.sv",
    "build/eco2/src/rtl/event_counter.sv",
    "build/eco2/src/rtl/error_log.sv",
    "build/eco2/src/rtl/control_regs.sv",
    "build/eco2/src/rtl/ahb_regs.sv",
    "build/eco2/src/rtl/dir_check.sv",
    "build/eco2/src/rtl/intake.sv",
    "build/eco2/src/rtl/line_buffer.sv",
    "build/eco2/src/rtl/mesh_port.sv",
    "build/eco2/src/rtl/write_port.sv",
    "build/eco2/src/rtl/pending_cam.sv",
    "build/eco2/src/rtl/snoop_queue.sv",
    "build/eco2/src/rtl/heron_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "heron_dir_tb",
    "files": [
      "build/eco2/src/model/heron_dir_ref.sv",
      "build/eco2/src/tb/heron_dir_port_checks.sv",
      "build/eco2/src/tb/heron_dir_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overflow",
      "+test=snoop_collide",
      "+test=mesh_stall",
      "+test=dir_errors +scan_mode=1",
      "+test=ahb",
      "+test=resets",
      "+test=same_line",
      "+test=waiting_lines_and_model_cases",
      "+test=inject"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/heron_dir_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/heron_dir.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
