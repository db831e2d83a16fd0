include = "signoff/tbr.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/flow_cts/results/asap7/tbr_top/base"

[files]
synth = "build/flow/results/asap7/tbr_top/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arsize", "axi_arburst", "axi_arid[2]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "reads are 16-byte aligned INCR bursts of 16-byte beats, at most 16 beats, and the ID is {kind, 0, ACI} (interface, East: AXI4 read master)"

[[allow]]
what = "constant_output"
names = ["hq_sts_data[0]", "hq_sts_data[1]", "hq_sts_data[2]", "hq_sts_data[3]", "hq_sts_data[4]", "hq_sts_data[5]", "hq_sts_data[6]", "hq_sts_data[7]", "hq_sts_data[8]", "hq_sts_data[55]", "hq_sts_data[62]", "hq_sts_data[63]"]
reason = "bits 8 to 0 of a status are 0, the kind is at most 3 and the TID at most 7 (interface, Response status)"

[[allow]]
what = "constant_output"
names = ["phy0_txvec_data[28]", "phy0_txvec_data[29]", "phy0_txvec_data[30]", "phy0_txvec_data[31]", "phy1_txvec_data[28]", "phy1_txvec_data[29]", "phy1_txvec_data[30]", "phy1_txvec_data[31]", "phy2_txvec_data[28]", "phy2_txvec_data[29]", "phy2_txvec_data[30]", "phy2_txvec_data[31]"]
reason = "no TXVECTOR word has a field above bit 27 (interface, TXVECTOR)"

[[allow]]
what = "unread_input"
names = ["axi_rid[2]", "axi_rlast", "axi_rresp"]
reason = "bit 2 of an ID is always 0, the fab side counts the beats of each burst itself, and the response code is not used (interface, East: AXI4 read master)"

[[allow]]
what = "unread_input"
names = ["hq_upd_data[32]", "hq_upd_data[33]", "hq_upd_data[34]", "hq_upd_data[35]", "hq_upd_data[36]", "hq_upd_data[37]", "hq_upd_data[38]", "hq_upd_data[39]", "hq_upd_data[40]", "hq_upd_data[41]", "hq_upd_data[42]", "hq_upd_data[43]", "hq_upd_data[44]", "hq_upd_data[45]", "hq_upd_data[46]", "hq_upd_data[47]", "hq_upd_data[48]", "hq_upd_data[49]", "hq_upd_data[50]", "hq_upd_data[51]", "hq_upd_data[52]", "hq_upd_data[53]", "hq_upd_data[54]", "hq_upd_data[55]", "hq_upd_data[59]"]
reason = "bits that no kind of queue-state update defines (interface, Queue-state updates)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the regional gates are held open in shift through scan_en on their test enable, so the specified scan_mode port has no load in this design"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_phy_n", "rst_fab_n", "rst_ring_n"]
to = ["u_reset.u_core_sync.meta_q", "u_reset.u_phy_sync.meta_q", "u_reset.u_fab_sync.meta_q", "u_reset.u_ring_sync.meta_q"]
modes = ["func"]
reason = "each raw reset enters only the two-flop reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_rx_fifo.wgray_q", "u_lane*.u_rx_fifo.rgray_q", "u_lane*.u_tx_fifo.wgray_q", "u_lane*.u_tx_fifo.rgray_q", "u_lane*.u_vec_fifo.wgray_q", "u_lane*.u_vec_fifo.rgray_q", "u_prefetch.u_pay_fifo.wgray_q", "u_prefetch.u_pay_fifo.rgray_q", "u_prefetch.u_req_fifo.wgray_q", "u_prefetch.u_req_fifo.rgray_q", "u_prefetch.u_fab.wr_gray"]
reason = "Gray pointers of the lane, payload and request FIFOs and of the descriptor cache writes"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_phy_tx.done_toggle", "u_lane*.u_phy_tx.sent_gray", "u_config.hand_ack", "u_ring.hand_req"]
reason = "toggle events and a Gray count of sent words, each one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_hold.rst_sent", "u_reset.u_phy_hold.rst_sent", "u_reset.u_fab_hold.rst_sent", "u_reset.u_ring_hold.rst_sent", "u_reset.u_core_gone_*.q", "u_reset.u_phy_gone.q", "u_reset.u_fab_gone.q", "u_reset.u_ring_gone.q"]
reason = "each domain's internal reset, registered after its hold and raw reset are joined, and each peer's synchronised view of it sent back as the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_rx_fifo.mem_q", "u_lane*.u_tx_fifo.mem_q", "u_lane*.u_vec_fifo.mem_q", "u_prefetch.u_pay_fifo.mem_q", "u_prefetch.u_req_fifo.mem_q"]
reason = "FIFO words, read only below the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_*"]
to = ["u_config.cfg_*"]
reason = "ring registers held while the clk_core copy is taken on the synchronised hand_req toggle"
