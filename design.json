{
  "top": "iwf",
  "files": ["rtl/iwf_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "cfg_clk", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "rx_clk0", "period_ns": 2.712, "target_ns": 2.712},
    {"port": "rx_clk1", "period_ns": 2.712, "target_ns": 2.712},
    {"port": "rx_clk2", "period_ns": 2.712, "target_ns": 2.712},
    {"port": "rx_clk3", "period_ns": 2.712, "target_ns": 2.712}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "iwf_tb",
    "files": ["tb/iwf_tb.sv"],
    "inc": [],
    "data": ["tests/cases/packets/expected.hex"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/packet.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "symbol_latency_at_16_carriers_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Multi-path serial commutator FFT (reference paper on the radix-2^k MSC FFT architecture)"]}
}
