{
  "top": "orkney_aj",
  "files": [
    "rtl/orkney_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/port_clock.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_banked_256x32.sv",
    "rtl/handshake_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/framer.sv",
    "rtl/band_ctrl.sv",
    "rtl/window_rom.sv",
    "rtl/transform_sched.sv",
    "rtl/fft_delay_lines.sv",
    "rtl/fft_bf2i.sv",
    "rtl/fft_bf2ii.sv",
    "rtl/fft_cmult.sv",
    "rtl/fft_cmult8.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft128.sv",
    "rtl/detector.sv",
    "rtl/tracker.sv",
    "rtl/tracker_bank.sv",
    "rtl/overlap_add.sv",
    "rtl/ring_node.sv",
    "rtl/orkney_aj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "clk_l1",
      "period_ns": 97.75,
      "target_ns": 97.75
    },
    {
      "port": "clk_l5",
      "period_ns": 97.75,
      "target_ns": 97.75
    },
    {
      "port": "clk_ring",
      "period_ns": 61.094,
      "target_ns": 61.094
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_l1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_l5_n",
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
    "top": "orkney_aj_tb",
    "files": [
      "tb/orkney_aj_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=restart +seed=1",
      "+test=resets +seed=1",
      "+test=slot_edge +seed=1",
      "+test=config_edge +seed=1",
      "+test=ring +seed=1",
      "+test=fullscale +seed=1",
      "+test=config +seed=1",
      "+test=overrun +seed=1",
      "+test=stop +seed=1",
      "+test=excision +seed=1",
      "+test=flags +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/orkney_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
