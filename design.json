{
  "top": "utr",
  "files": [
    "rtl/afe_rx.sv",
    "rtl/agc.sv",
    "rtl/cdc_fifo.sv",
    "rtl/cdc_rx_fifo.sv",
    "rtl/cdc_tx_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/descrambler.sv",
    "rtl/event_queue.sv",
    "rtl/frame_bit_map.sv",
    "rtl/host_if.sv",
    "rtl/interp.sv",
    "rtl/interp_farrow.sv",
    "rtl/interp_loop.sv",
    "rtl/line_coder.sv",
    "rtl/line_rx.sv",
    "rtl/line_tx.sv",
    "rtl/mem_256x32.sv",
    "rtl/mem_512x32.sv",
    "rtl/mem_clear.sv",
    "rtl/mms43_decoder.sv",
    "rtl/mms43_encoder.sv",
    "rtl/net_if.sv",
    "rtl/occ.sv",
    "rtl/regs.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_buffer.sv",
    "rtl/rx_fir.sv",
    "rtl/rx_stream.sv",
    "rtl/rx_symbol_step.sv",
    "rtl/scrambler.sv",
    "rtl/slicer.sv",
    "rtl/slicer_decide.sv",
    "rtl/state_bank.sv",
    "rtl/sync_cell.sv",
    "rtl/tap_controller.sv",
    "rtl/tap_dfe_sum.sv",
    "rtl/tap_echo_sum.sv",
    "rtl/tap_engine.sv",
    "rtl/tap_error_store.sv",
    "rtl/tap_history.sv",
    "rtl/tap_lane.sv",
    "rtl/tx_shaper.sv",
    "rtl/utr.sv",
    "rtl/visit_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_cnv",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_host",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cnv_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "utr_tb",
    "files": [
      "tb/utr_tb_pkg.sv",
      "tb/afe_model.sv",
      "tb/far_end_rx.sv",
      "tb/net_tx_driver.sv",
      "tb/net_rx_monitor.sv",
      "tb/reg_master.sv",
      "tb/utr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +dsp_slow_ppm=1600",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11",
      "+test=drift",
      "+test=echo",
      "+test=octets",
      "+test=host",
      "+test=capture",
      "+test=power",
      "+test=chain",
      "+test=buffers",
      "+test=far_ends"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}