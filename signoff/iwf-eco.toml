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
keep = ["pins", "pin_order", "outline", "placement", "ports", "clock_tree"]
except = [
  "_179432_", "_179449_", "_179670_", "_190407_", "_191104_", "_191105_", "_191116_", "_191975_",
  "_192393_", "_192394_", "_195737_", "_195741_", "_195811_", "_196241_", "_196500_", "_197307_",
  "_214056_", "_214095_", "_214096_", "_214106_", "_219971_", "_220567_", "_220568_", "_220861_",
  "_220862_", "_220863_", "_222860_", "_223188_", "_223189_", "_236953_", "_236954_", "_236955_",
  "_236956_", "_236957_", "_236958_", "_236959_", "_236960_", "_236961_", "_236962_", "_236963_",
  "_236964_", "_236965_", "_236967_", "_236968_", "_236969_", "_236970_", "_240336_", "_240578_",
  "_241435_", "_241436_", "_241437_", "_241438_", "_241439_", "_241440_", "_241441_", "_241442_",
  "_241443_", "_241444_", "_241445_", "_241446_", "_241447_", "_241448_", "_241449_", "_241450_",
  "_241451_", "_241527_", "_241529_", "_241532_", "_241564_", "_241565_", "_241566_", "_241567_",
  "_241568_", "_241569_", "_241570_", "_241644_", "_241674_", "_241676_", "_241677_", "_241678_",
  "_241679_", "_241680_", "_241681_", "_241682_", "_241683_", "_241684_", "_241685_", "_241686_",
  "_241687_", "_241688_", "_241733_", "_241734_", "_241735_", "_252031_", "_252032_", "_252033_",
  "_252034_", "_252035_", "_252036_", "_252037_", "_252038_", "_252039_", "_252040_", "_252041_",
  "_252042_", "_252043_", "_252044_", "_252045_", "_254767_", "_254768_", "_254769_", "_254770_",
  "_254771_", "_254772_", "_254773_", "_255124_", "_255894_", "_255895_", "_255896_", "_255897_",
  "_255898_", "_255899_", "_255900_", "_255901_", "_255902_", "_255903_", "_255904_", "_255905_",
  "_255906_", "_255908_", "_255909_", "_255910_", "_255911_", "_255961_", "_255962_", "_255969_",
  "_255970_", "_255971_", "_255976_", "_255978_", "_255979_", "_256002_", "_257167_", "_263485_",
  "_263487_", "_263488_", "_263489_", "_263490_", "_263491_", "_263492_", "_263493_", "_263494_",
  "_263495_", "_263496_", "_263497_", "_269044_", "_269047_", "load_slew16956", "rebuffer10483", "rebuffer10557",
  "rebuffer10922", "rebuffer10955", "rebuffer11020", "rebuffer11021", "rebuffer11047", "rebuffer13737", "rebuffer15803", "rebuffer17320",
  "rebuffer18680", "rebuffer19354", "rebuffer8563", "remap19736", "remap19737",
  "lanes*.buffer.read_request*", "lanes*.buffer.write_request*", "lanes*.buffer.read_ack_held*",
  "lanes*.buffer.write_ack_held*", "lanes*.buffer.read_state_to_write.*[2]*",
  "lanes*.buffer.write_state_to_read.*[3]*", "spare_*", "lanes*.buffer.write_ack$*",
]
reason = """cells of the elastic buffers' old flush logic that the patch removes (the numbered names,
listed by the ECO in eco_removed.txt); the flops that join existing clock leaves, the patch's new
registers and the spare scan flops; and write_ack, which stays in place under the new synthesis'
name (its cell tag changed from $_DFF_P_ to $_DFFE_PP_, and the equivalence check pairs registers by
name)"""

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
            "+test=lane_core_reset", "+test=lane_reset_alone", "+test=lane_reset_issued",
            "+test=offset_back_issued", "+test=relock_back_issued"]

# Release 1.1: standard-cell power at TT on the bench workload, the SRAMs' share aside (release 1.0:
# 107.8 mW). The specification's Clocking section, Register clock gating, derives it.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 90
