{
  "top": "urchin_otx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/ctl_parser.sv",
    "rtl/ctl_parser_grant_queue.sv",
    "rtl/ctl_parser_status_queue.sv",
    "rtl/ctl_parser_write_buffer.sv",
    "rtl/ifft.sv",
    "rtl/ifft_delay_address.sv",
    "rtl/ifft_delay_line_reg.sv",
    "rtl/ifft_position.sv",
    "rtl/ifft_stage_pair.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/ifft_twiddle_rom.sv",
    "rtl/minislot_walker.sv",
    "rtl/minislot_walker_count_sync.sv",
    "rtl/out_fifo.sv",
    "rtl/pre_eq.sv",
    "rtl/reset_sync.sv",
    "rtl/scatter.sv",
    "rtl/scatter_qam_map.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_sample.sv",
    "rtl/tx_window.sv",
    "rtl/tx_window_ramp_index.sv",
    "rtl/tx_window_ramp_rom.sv",
    "rtl/urchin_otx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "sample_clk",
      "period_ns": 19.531,
      "target_ns": 19.531
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urchin_otx_tb",
    "files": [
      "tb/urchin_otx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lead_low",
      "+test=lead_high",
      "+test=core_reset",
      "+test=sample_reset",
      "+test=backpressure",
      "+test=config",
      "+test=underrun",
      "+test=ranging",
      "+test=long_prefix",
      "+test=bad_packets",
      "+test=sample_reset_pair"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/datapath.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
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
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}