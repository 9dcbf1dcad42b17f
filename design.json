{
  "top": "iwf",
  "files": [
    "rtl/iwf_pkg.sv",
    "rtl/fft_pkg.sv",
    "rtl/axis_out.sv",
    "rtl/bfp_compress.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/dl_pass.sv",
    "rtl/ecpri_packetizer.sv",
    "rtl/event_counters.sv",
    "rtl/fft1024.sv",
    "rtl/fft_pe_cross.sv",
    "rtl/fft_pe_serial.sv",
    "rtl/fft_rotator_const.sv",
    "rtl/fft_rotator_general.sv",
    "rtl/fft_rotator_trivial.sv",
    "rtl/fft_rotator_w8.sv",
    "rtl/fft_shuffle_flops.sv",
    "rtl/fft_shuffle_regfile.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/iwf.sv",
    "rtl/lane_ebuf.sv",
    "rtl/lane_rx.sv",
    "rtl/out_reorder.sv",
    "rtl/ram_reorder.sv",
    "rtl/ram_ring.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_bank.sv",
    "rtl/ring_read.sv",
    "rtl/ring_read_group.sv",
    "rtl/ring_writer.sv",
    "rtl/symbol_scheduler.sv",
    "rtl/sync_bit.sv",
    "rtl/timing_in.sv"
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
