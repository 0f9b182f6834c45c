# what both core clock grades share: macros, inserted scan ports, unread inputs, crossings and the
# proofs' time-outs and both modes; each grade's own file adds its limits, design description, build folder and
# func constraints
related_clocks = [["core_clk", "cfg_clk"]]
# the mutants' equivalence proofs on a design of this size need more than the default time-outs: at 3,
# two survivors stayed undecided
patience = 30

# the layout of the grade's build folder
[files]
synth = "$build/synth/atoll_tc.v"
def = "$build/final/atoll_tc.def"
gds = "$build/final/atoll_tc.gds"

# func first, as the main mode; each grade names its own func constraints
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atoll_tc_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot"]
reason = "registers are whole 32-bit words, so the byte offset is ignored, and the slave does not use the protection bits"

[[allow]]
what = "unread_input"
names = [
  "fab_tx_a_ts[32]", "fab_tx_a_ts[33]", "fab_tx_a_ts[34]", "fab_tx_a_ts[35]", "fab_tx_a_ts[36]", "fab_tx_a_ts[37]", "fab_tx_a_ts[38]", "fab_tx_a_ts[39]", "fab_tx_a_ts[40]", "fab_tx_a_ts[41]", "fab_tx_a_ts[42]", "fab_tx_a_ts[43]", "fab_tx_a_ts[44]", "fab_tx_a_ts[45]", "fab_tx_a_ts[46]", "fab_tx_a_ts[47]", "fab_tx_a_ts[48]", "fab_tx_a_ts[49]", "fab_tx_a_ts[50]", "fab_tx_a_ts[51]", "fab_tx_a_ts[52]", "fab_tx_a_ts[53]", "fab_tx_a_ts[54]", "fab_tx_a_ts[55]", "fab_tx_a_ts[56]", "fab_tx_a_ts[57]", "fab_tx_a_ts[58]", "fab_tx_a_ts[59]", "fab_tx_a_ts[60]", "fab_tx_a_ts[61]", "fab_tx_a_ts[62]", "fab_tx_a_ts[63]", "fab_tx_a_ts[64]", "fab_tx_a_ts[65]", "fab_tx_a_ts[66]", "fab_tx_a_ts[67]", "fab_tx_a_ts[68]", "fab_tx_a_ts[69]", "fab_tx_a_ts[70]", "fab_tx_a_ts[71]", "fab_tx_a_ts[72]", "fab_tx_a_ts[73]", "fab_tx_a_ts[74]", "fab_tx_a_ts[75]", "fab_tx_a_ts[76]", "fab_tx_a_ts[77]", "fab_tx_a_ts[78]", "fab_tx_a_ts[79]",
  "fab_tx_b_ts[32]", "fab_tx_b_ts[33]", "fab_tx_b_ts[34]", "fab_tx_b_ts[35]", "fab_tx_b_ts[36]", "fab_tx_b_ts[37]", "fab_tx_b_ts[38]", "fab_tx_b_ts[39]", "fab_tx_b_ts[40]", "fab_tx_b_ts[41]", "fab_tx_b_ts[42]", "fab_tx_b_ts[43]", "fab_tx_b_ts[44]", "fab_tx_b_ts[45]", "fab_tx_b_ts[46]", "fab_tx_b_ts[47]", "fab_tx_b_ts[48]", "fab_tx_b_ts[49]", "fab_tx_b_ts[50]", "fab_tx_b_ts[51]", "fab_tx_b_ts[52]", "fab_tx_b_ts[53]", "fab_tx_b_ts[54]", "fab_tx_b_ts[55]", "fab_tx_b_ts[56]", "fab_tx_b_ts[57]", "fab_tx_b_ts[58]", "fab_tx_b_ts[59]", "fab_tx_b_ts[60]", "fab_tx_b_ts[61]", "fab_tx_b_ts[62]", "fab_tx_b_ts[63]", "fab_tx_b_ts[64]", "fab_tx_b_ts[65]", "fab_tx_b_ts[66]", "fab_tx_b_ts[67]", "fab_tx_b_ts[68]", "fab_tx_b_ts[69]", "fab_tx_b_ts[70]", "fab_tx_b_ts[71]", "fab_tx_b_ts[72]", "fab_tx_b_ts[73]", "fab_tx_b_ts[74]", "fab_tx_b_ts[75]", "fab_tx_b_ts[76]", "fab_tx_b_ts[77]", "fab_tx_b_ts[78]", "fab_tx_b_ts[79]",
  "fab_tx_i_ts[32]", "fab_tx_i_ts[33]", "fab_tx_i_ts[34]", "fab_tx_i_ts[35]", "fab_tx_i_ts[36]", "fab_tx_i_ts[37]", "fab_tx_i_ts[38]", "fab_tx_i_ts[39]", "fab_tx_i_ts[40]", "fab_tx_i_ts[41]", "fab_tx_i_ts[42]", "fab_tx_i_ts[43]", "fab_tx_i_ts[44]", "fab_tx_i_ts[45]", "fab_tx_i_ts[46]", "fab_tx_i_ts[47]", "fab_tx_i_ts[48]", "fab_tx_i_ts[49]", "fab_tx_i_ts[50]", "fab_tx_i_ts[51]", "fab_tx_i_ts[52]", "fab_tx_i_ts[53]", "fab_tx_i_ts[54]", "fab_tx_i_ts[55]", "fab_tx_i_ts[56]", "fab_tx_i_ts[57]", "fab_tx_i_ts[58]", "fab_tx_i_ts[59]", "fab_tx_i_ts[60]", "fab_tx_i_ts[61]", "fab_tx_i_ts[62]", "fab_tx_i_ts[63]", "fab_tx_i_ts[64]", "fab_tx_i_ts[65]", "fab_tx_i_ts[66]", "fab_tx_i_ts[67]", "fab_tx_i_ts[68]", "fab_tx_i_ts[69]", "fab_tx_i_ts[70]", "fab_tx_i_ts[71]", "fab_tx_i_ts[72]", "fab_tx_i_ts[73]", "fab_tx_i_ts[74]", "fab_tx_i_ts[75]", "fab_tx_i_ts[76]", "fab_tx_i_ts[77]", "fab_tx_i_ts[78]", "fab_tx_i_ts[79]",
]
reason = "the residence time is taken from the nanoseconds of the ingress time modulo one second, so the seconds are not read"

# resets; shift holds them released by case analysis and only shifts the chains, so it has no entry
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "rx_rst_a_n", "rx_rst_b_n", "rx_rst_i_n", "tx_rst_n"]
reason = "each raw reset is asserted asynchronously and released through a two-flop synchronizer in every domain that sees it"

# Gray pointers and time copies
[[crossing]]
scheme = "synchroniser"
from = ["*u_rx_buffer.wr_gray*", "*u_rx_buffer.rd_gray*", "*u_tx_buffer.wr_gray*", "*u_tx_buffer.rd_gray*"]
reason = "elastic buffer pointers in offset Gray code, one bit changes per step, registered before a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*time_copy.local_gray*", "*time_copy.local_valid*"]
reason = "Gray count of core cycles and its valid flag, re-registered in core_clk beside the destination and synchronized there"

# clearing handshake and event toggles
[[crossing]]
scheme = "synchroniser"
from = ["*_buffer.wr_clear*", "*_buffer.wr_ack*", "*_buffer.rd_clear*", "*_buffer.rd_ack*"]
reason = "level flags of the elastic buffers' clearing handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["*u_rx_front.drop_toggle*"]
reason = "toggle per dropped frame, counted in the core once it has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_grid.bundle_toggle*", "u_tx_grid.tx_active*"]
reason = "the grid's toggle that announces a new reference bundle, and the level that says the transmit domain is out of reset"

# data held stable by their synchronized qualifiers
[[crossing]]
scheme = "qualified"
from = ["*u_rx_buffer.entry*", "*u_tx_buffer.entry*"]
gated_by = ["*u_rx_buffer.u_wr_pointer.stage*", "*u_tx_buffer.u_wr_pointer.stage*"]
reason = "an entry is read only after the synchronized write pointer has passed it, and is not written again until the read pointer has come back"

[[crossing]]
scheme = "qualified"
from = ["u_tx_grid.bundle_valid*", "u_tx_grid.bundle_count*", "u_tx_grid.bundle_slot*", "u_tx_grid.bundle_step*"]
gated_by = ["u_tx_grid.u_bundle_sync.stage*"]
reason = "the reference bundle is written one cycle before its toggle and then holds for 1,024 transmit cycles, and the core takes it only on the synchronized toggle"
