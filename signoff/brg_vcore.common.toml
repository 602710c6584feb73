[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/brg_vcore_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brg_vcore_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"

# resets: each raw reset reaches its own synchronizer and the first flop of
# every crossing clear that it takes part in
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_link_n", "rst_dsi_n", "rst_ring_n"]
reason = "asynchronous reset ports, asserted at once and released through a synchronizer of each clock"

# rate buffer and record queue pointers; each synchronizer takes the
# synchronous clear of its own end of the link and DSI crossing pair
[[crossing]]
scheme = "synchroniser"
from = ["u_rb_write.wr_ptr_gray", "u_rec_fifo.wr_gray"]
gated_by = ["u_xing_link_dsi_at_link.clr", "u_mbist.hold_seen", "u_mbist.state"]
reason = "Gray write pointers into the link clock; the memory test's buffer clear, a link clock register, clears them after a test"

[[crossing]]
scheme = "synchroniser"
from = ["u_rb_read.rel_gray", "u_rec_fifo.rd_gray"]
gated_by = ["u_xing_link_dsi_at_dsi.clr", "u_rb_write.held"]
reason = "Gray release and read pointers into the DSI byte clock; the release pointer moves one word a link clock, so one bit changes at a time. The DSI side's hold for the memory test, a byte clock register, clears them"

[[crossing]]
scheme = "qualified"
from = ["u_rec_fifo.entry"]
reason = "record queue words, read only below the synchronized write pointer"

# handshakes: a request is synchronized at the destination and its
# acknowledge at the source, each with the clear of that end
[[crossing]]
scheme = "synchroniser"
from = ["u_link_cfg_xfer.req_toggle", "u_link_snap_xfer.ack_toggle", "u_link_clear_xfer.req_toggle"]
stages = 3
gated_by = ["u_xing_link_ring_at_link.clr"]
reason = "handshake toggles into the link clock, each through three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_cfg_xfer.ack_toggle", "u_link_snap_xfer.req_toggle", "u_link_clear_xfer.ack_toggle"]
stages = 3
gated_by = ["u_xing_link_ring_at_ring.clr"]
reason = "handshake toggles from the link clock into the ring clock, each through three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_dsi_cfg_xfer.req_toggle", "u_dsi_snap_xfer.ack_toggle", "u_dsi_clear_xfer.req_toggle"]
stages = 3
gated_by = ["u_xing_dsi_ring_at_dsi.clr"]
reason = "handshake toggles into the DSI byte clock, each through three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_dsi_cfg_xfer.ack_toggle", "u_dsi_snap_xfer.req_toggle", "u_dsi_clear_xfer.ack_toggle"]
stages = 3
gated_by = ["u_xing_dsi_ring_at_ring.clr"]
reason = "handshake toggles from the DSI byte clock into the ring clock, each through three stages"

[[crossing]]
scheme = "qualified"
from = ["u_link_cfg_xfer.hold", "u_dsi_cfg_xfer.hold", "u_link_snap_xfer.hold", "u_dsi_snap_xfer.hold",
        "u_link_clear_xfer.hold", "u_dsi_clear_xfer.hold"]
reason = "held words, stable from the request until the acknowledge returns; captured when the synchronized request toggles"

# levels read by the ring registers
[[crossing]]
scheme = "synchroniser"
from = ["u_raster.locked", "u_raster.hold_full"]
gated_by = ["u_xing_link_ring_at_ring.clr"]
reason = "registered levels for the STATE and APPLY registers"

# memory self-test: start and results as handshakes, the DSI request and its
# answers as levels, each synchronizer cleared with its own end of the pair
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_start_xfer.req_toggle", "u_mbist_result_xfer.ack_toggle"]
stages = 3
gated_by = ["u_xing_link_ring_at_link.clr"]
reason = "memory test start request and results acknowledge into the link clock, each through three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_start_xfer.ack_toggle", "u_mbist_result_xfer.req_toggle"]
stages = 3
gated_by = ["u_xing_link_ring_at_ring.clr"]
reason = "memory test start acknowledge and results request into the ring clock, each through three stages"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_start_xfer.hold", "u_mbist_result_xfer.hold"]
reason = "memory test start tag and results word, stable from the request until the acknowledge returns; captured when the synchronized request toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.request"]
gated_by = ["u_xing_link_dsi_at_dsi.clr"]
reason = "memory test request level into the DSI byte clock; the DSI side answers once per request and keeps the answer until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_rb_write.bist_answer"]
gated_by = ["u_xing_link_dsi_at_link.clr"]
reason = "memory test answer levels (quiet, refusal, hold) into the link clock; each is registered and held for the whole request"

# scan ports in functional mode, where scan_en holds them off the logic; the
# constraints give them 40% of their chain's clock period, as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# resets in shift, where test_mode bypasses the synchronizers and the tester
# drives them like the scan inputs
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# each class of the faulty macro model in tests/cases/sram_faults, planted in
# macro 6 alone in place of the kit's model; the memory test must find it
[[fault]]
patch = "tests/cases/sram_faults/stuck_at_0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/sram_faults/stuck_at_1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/sram_faults/no_rise.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/sram_faults/address_alias.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/sram_faults/bit_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/sram_faults/word_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/sram_faults/dout_stuck_at_1.patch"
fails = "bench"

[[fault]]
name = "stuck_at_0_gates"
patch = "tests/cases/sram_faults/stuck_at_0.patch"
fails = "gatesim"

[[fault]]
name = "address_alias_gates"
patch = "tests/cases/sram_faults/address_alias.patch"
fails = "gatesim"
