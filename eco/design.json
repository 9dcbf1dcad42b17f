{
  "top": "iwf",
  "files": [
    "build/eco/rtl/iwf_pkg.sv",
    "build/eco/rtl/fft_pkg.sv",
    "build/eco/rtl/axis_out.sv",
    "build/eco/rtl/bfp_compress.sv",
    "build/eco/rtl/cfg_regs.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/dl_pass.sv",
    "build/eco/rtl/ecpri_packetizer.sv",
    "build/eco/rtl/event_counters.sv",
    "build/eco/rtl/fft1024.sv",
    "build/eco/rtl/fft_pe_cross.sv",
    "build/eco/rtl/fft_pe_serial.sv",
    "build/eco/rtl/fft_rotator_const.sv",
    "build/eco/rtl/fft_rotator_general.sv",
    "build/eco/rtl/fft_rotator_trivial.sv",
    "build/eco/rtl/fft_rotator_w8.sv",
    "build/eco/rtl/fft_shuffle_flops.sv",
    "build/eco/rtl/fft_shuffle_regfile.sv",
    "build/eco/rtl/fft_twiddle_rom.sv",
    "build/eco/rtl/iwf.sv",
    "build/eco/rtl/lane_ebuf.sv",
    "build/eco/rtl/lane_rx.sv",
    "build/eco/rtl/out_reorder.sv",
    "build/eco/rtl/ram_reorder.sv",
    "build/eco/rtl/ram_ring.sv",
    "build/eco/rtl/regfile_128x64.sv",
    "build/eco/rtl/regfile_64x64.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/ring_bank.sv",
    "build/eco/rtl/ring_read.sv",
    "build/eco/rtl/ring_read_group.sv",
    "build/eco/rtl/ring_writer.sv",
    "build/eco/rtl/symbol_scheduler.sv",
    "build/eco/rtl/sync_bit.sv",
    "build/eco/rtl/timing_in.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.712,
      "target_ns": 2.712
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iwf_tb",
    "files": [
      "tb/iwf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/packets/expected.hex",
      "tests/cases/packets/frame_end.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=alignment",
      "+test=frame_end",
      "+test=offsets",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=backpressure",
      "+test=join",
      "+test=lane_settings",
      "+test=stopped_lane",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/packet.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_latency_at_16_carriers_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multi-path serial commutator FFT (reference paper on the radix-2^k MSC FFT architecture)"
    ]
  }
}
