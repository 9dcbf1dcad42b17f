include = "signoff/iwf.limits.toml"
design = "eco/design.json"
patience = 3

related_clocks = [["core_clk", "cfg_clk"]]

# Release 1.2: the ECO's build folder, and release 1.1's, where the ECO starts; another run is
# judged with -D flow=FOLDER
[vars]
flow = "build/eco"
base = "build/flow"

[files]
synth = "$flow/synth/iwf.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views: the committed copies equal the ones that make handoff built from this layout
[[rebuilt]]
built = "$flow/handoff/iwf.lef"
committed = "views/iwf.lef"

[[rebuilt]]
built = "$flow/handoff/iwf_ss.lib"
committed = "views/iwf_ss.lib"

[[rebuilt]]
built = "$flow/handoff/iwf_tt.lib"
committed = "views/iwf_tt.lib"

[[rebuilt]]
built = "$flow/handoff/iwf_ff.lib"
committed = "views/iwf_ff.lib"

[[rebuilt]]
built = "$flow/handoff/iwf_pins.csv"
committed = "views/iwf_pins.csv"

# The ECO on release 1.1's routed layout keeps its pins, outline and placement
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = []
reason = "cells of the elastic buffers' old flush logic that the patch removes"

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# the kit's regfile models have other ports than their LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["lanes*.buffer.write_gray", "lanes*.buffer.read_gray"]
reason = "Gray-coded pointers of the elastic buffers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["lanes*.buffer.write_flush", "lanes*.buffer.write_request", "lanes*.buffer.write_ack", "lanes*.buffer.slip_toggle",
        "lanes*.buffer.read_flush", "lanes*.buffer.read_request", "lanes*.buffer.read_ack"]
reason = "flush handshake between the two sides of each buffer, and the slip toggle"

[[crossing]]
scheme = "qualified"
from = ["lanes*.buffer.store"]
gated_by = ["lanes*.buffer.write_pointer_sync"]
reason = "buffer words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["registers.lane_enable"]
reason = "lane enable into each lane's receive clock"

[[crossing]]
scheme = "qualified"
from = ["registers.axc_start"]
gated_by = ["lanes*.enable_sync"]
reason = "container start changes only while the lane is disabled and is taken under the synchronized enable"

[[crossing]]
scheme = "synchroniser"
from = ["lanes*.receiver.locked"]
reason = "lane lock status into the core"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset inputs reach only the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset input straight through and the tester holds it"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access completes with OKAY, unlisted addresses included, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits at word addresses, so the byte address bits are not decoded"

# second bench of the same top, for cases the main bench reaches only in passing
[[extra_bench]]
top = "iwf_extra_tb"
files = ["tb/iwf_extra_tb.sv"]
plusargs = ["+test=lane_header", "+test=axi_stall", "+test=lag_rejoin", "+test=lag_limit_rejoin",
            "+test=lane_core_reset", "+test=lane_reset_alone"]

# Release 1.1: standard-cell power at TT on the bench workload, the SRAMs' share aside (release 1.0:
# 107.8 mW). The specification's Clocking section, Register clock gating, derives it.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 90
