include = "signoff/swd.limits.toml"
design = "design.json"

# The routed database that is signed off: the ECO round's ("eco") or the main flow's ("base").
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/swd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/swd/$variant/6_final.odb"
gds = "build/flow/results/asap7/swd/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/clocks.sdc", "constraints/func/test.sdc", "constraints/func/derates.sdc",
       "constraints/func/ports.sdc", "constraints/func/scan.sdc", "constraints/func/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/clocks.sdc", "constraints/shift/test.sdc", "constraints/shift/derates.sdc",
       "constraints/shift/ports.sdc", "constraints/shift/scan.sdc", "constraints/shift/crossings.sdc"]

# PORT BUDGETS OF THE TEST PORTS
# Scan ports carry no functional data. In func they keep a fifth of their clock's period, and in
# shift every port takes a fifth of the 10 ns tester period.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1887]
output_ns = [0.0, 0.1887]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the flow after synthesis"

# UNREAD AHB INPUTS
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize"]
reason = "every transfer reads or writes the whole 32-bit register, so the byte address and size are not decoded"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ is served like NONSEQ and BUSY like IDLE, so htrans[1] alone decides whether a transfer is taken"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
         "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
         "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 15 (PASSES is the widest)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous assert and synchronous release in u_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_cdc.u_hresetn_sync.stage1_q"]
reason = "the fabric reset's state for the core's status resend"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_reset_hold_q"]
reason = "the core's reset state for CORE_RESET on the fabric side"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_q", "u_cdc.ack_q", "u_cdc.status_req_q", "u_cdc.status_ack_q"]
reason = "four-phase request and acknowledge of the settings and status handshakes"

# Synthesis names the settings' shadow registers after the outputs that they drive.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.set_chunks", "u_cdc.set_passes", "u_cdc.set_mask", "u_cdc.set_nz"]
reason = "settings held in shadow registers from START to the acknowledge, captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.message_q"]
reason = "status message held while its request is high, captured under the synchronized request"


# COMMITTED VIEWS
# The hand-off's LEF abstract and Liberty models are committed in views/ (make views), and each
# build must reproduce them.
[[rebuilt]]
committed = "views/swd_top.lef"
built = "build/handoff/swd_top.lef"

[[rebuilt]]
committed = "views/swd_top_*.lib"
built = "build/handoff/swd_top_*.lib"

# SUPPLY FEED POINTS
# Written by scripts/feed_points.py from the bump array that it describes. Each rail has one
# bump in 43.2 x 43.2 um, each landing on two M9 straps of its rail. The default, every M9
# strap fed along its whole length, would hide the mesh's own drop.
[power]
sources.VDD = [
  ["M9", 8.98, 4.8], ["M9", 8.98, 10.8], ["M9", 8.98, 16.8],
  ["M9", 19.78, 4.8], ["M9", 19.78, 10.8], ["M9", 19.78, 16.8],
  ["M9", 52.18, 4.8], ["M9", 52.18, 10.8], ["M9", 52.18, 16.8],
  ["M9", 62.98, 4.8], ["M9", 62.98, 10.8], ["M9", 62.98, 16.8],
  ["M9", 95.38, 4.8], ["M9", 95.38, 10.8], ["M9", 95.38, 16.8],
  ["M9", 106.18, 4.8], ["M9", 106.18, 10.8], ["M9", 106.18, 16.8],
  ["M9", 138.58, 4.8], ["M9", 138.58, 10.8], ["M9", 138.58, 16.8],
  ["M9", 30.58, 48.0], ["M9", 30.58, 54.0], ["M9", 30.58, 60.0],
  ["M9", 41.38, 48.0], ["M9", 41.38, 54.0], ["M9", 41.38, 60.0],
  ["M9", 73.78, 48.0], ["M9", 73.78, 54.0], ["M9", 73.78, 60.0],
  ["M9", 84.58, 48.0], ["M9", 84.58, 54.0], ["M9", 84.58, 60.0],
  ["M9", 116.98, 48.0], ["M9", 116.98, 54.0], ["M9", 116.98, 60.0],
  ["M9", 127.78, 48.0], ["M9", 127.78, 54.0], ["M9", 127.78, 60.0],
  ["M9", 8.98, 91.2], ["M9", 8.98, 97.2], ["M9", 8.98, 103.2],
  ["M9", 19.78, 91.2], ["M9", 19.78, 97.2], ["M9", 19.78, 103.2],
  ["M9", 52.18, 91.2], ["M9", 52.18, 97.2], ["M9", 52.18, 103.2],
  ["M9", 62.98, 91.2], ["M9", 62.98, 97.2], ["M9", 62.98, 103.2],
  ["M9", 95.38, 91.2], ["M9", 95.38, 97.2], ["M9", 95.38, 103.2],
  ["M9", 106.18, 91.2], ["M9", 106.18, 97.2], ["M9", 106.18, 103.2],
  ["M9", 138.58, 91.2], ["M9", 138.58, 97.2], ["M9", 138.58, 103.2],
  ["M9", 30.58, 134.4], ["M9", 30.58, 140.4], ["M9", 30.58, 146.4],
  ["M9", 41.38, 134.4], ["M9", 41.38, 140.4], ["M9", 41.38, 146.4],
  ["M9", 73.78, 134.4], ["M9", 73.78, 140.4], ["M9", 73.78, 146.4],
  ["M9", 84.58, 134.4], ["M9", 84.58, 140.4], ["M9", 84.58, 146.4],
  ["M9", 116.98, 134.4], ["M9", 116.98, 140.4], ["M9", 116.98, 146.4],
  ["M9", 127.78, 134.4], ["M9", 127.78, 140.4], ["M9", 127.78, 146.4],
  ["M9", 8.98, 177.6], ["M9", 8.98, 183.6], ["M9", 8.98, 189.6],
  ["M9", 19.78, 177.6], ["M9", 19.78, 183.6], ["M9", 19.78, 189.6],
  ["M9", 52.18, 177.6], ["M9", 52.18, 183.6], ["M9", 52.18, 189.6],
  ["M9", 62.98, 177.6], ["M9", 62.98, 183.6], ["M9", 62.98, 189.6],
  ["M9", 95.38, 177.6], ["M9", 95.38, 183.6], ["M9", 95.38, 189.6],
  ["M9", 106.18, 177.6], ["M9", 106.18, 183.6], ["M9", 106.18, 189.6],
  ["M9", 138.58, 177.6], ["M9", 138.58, 183.6], ["M9", 138.58, 189.6],
]
sources.VSS = [
  ["M9", 14.38, 26.4], ["M9", 14.38, 32.4], ["M9", 14.38, 38.4],
  ["M9", 25.18, 26.4], ["M9", 25.18, 32.4], ["M9", 25.18, 38.4],
  ["M9", 57.58, 26.4], ["M9", 57.58, 32.4], ["M9", 57.58, 38.4],
  ["M9", 68.38, 26.4], ["M9", 68.38, 32.4], ["M9", 68.38, 38.4],
  ["M9", 100.78, 26.4], ["M9", 100.78, 32.4], ["M9", 100.78, 38.4],
  ["M9", 111.58, 26.4], ["M9", 111.58, 32.4], ["M9", 111.58, 38.4],
  ["M9", 143.98, 26.4], ["M9", 143.98, 32.4], ["M9", 143.98, 38.4],
  ["M9", 35.98, 69.6], ["M9", 35.98, 75.6], ["M9", 35.98, 81.6],
  ["M9", 46.78, 69.6], ["M9", 46.78, 75.6], ["M9", 46.78, 81.6],
  ["M9", 79.18, 69.6], ["M9", 79.18, 75.6], ["M9", 79.18, 81.6],
  ["M9", 89.98, 69.6], ["M9", 89.98, 75.6], ["M9", 89.98, 81.6],
  ["M9", 122.38, 69.6], ["M9", 122.38, 75.6], ["M9", 122.38, 81.6],
  ["M9", 133.18, 69.6], ["M9", 133.18, 75.6], ["M9", 133.18, 81.6],
  ["M9", 14.38, 112.8], ["M9", 14.38, 118.8], ["M9", 14.38, 124.8],
  ["M9", 25.18, 112.8], ["M9", 25.18, 118.8], ["M9", 25.18, 124.8],
  ["M9", 57.58, 112.8], ["M9", 57.58, 118.8], ["M9", 57.58, 124.8],
  ["M9", 68.38, 112.8], ["M9", 68.38, 118.8], ["M9", 68.38, 124.8],
  ["M9", 100.78, 112.8], ["M9", 100.78, 118.8], ["M9", 100.78, 124.8],
  ["M9", 111.58, 112.8], ["M9", 111.58, 118.8], ["M9", 111.58, 124.8],
  ["M9", 143.98, 112.8], ["M9", 143.98, 118.8], ["M9", 143.98, 124.8],
  ["M9", 35.98, 156.0], ["M9", 35.98, 162.0], ["M9", 35.98, 168.0],
  ["M9", 46.78, 156.0], ["M9", 46.78, 162.0], ["M9", 46.78, 168.0],
  ["M9", 79.18, 156.0], ["M9", 79.18, 162.0], ["M9", 79.18, 168.0],
  ["M9", 89.98, 156.0], ["M9", 89.98, 162.0], ["M9", 89.98, 168.0],
  ["M9", 122.38, 156.0], ["M9", 122.38, 162.0], ["M9", 122.38, 168.0],
  ["M9", 133.18, 156.0], ["M9", 133.18, 162.0], ["M9", 133.18, 168.0],
]
