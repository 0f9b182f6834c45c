include = ["signoff/atoll_tc.limits.toml", "signoff/atoll_tc.power.toml"]
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]
patience = 3

# the flow's build folder; another run is signed off with -D build=FOLDER
[vars]
build = "build/atoll_tc"

[files]
synth = "$build/synth/atoll_tc.v"
def = "$build/final/atoll_tc.def"
gds = "$build/final/atoll_tc.gds"

[[mode]]
name = "func"
sdc = ["constraints/atoll_tc_func.sdc"]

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
