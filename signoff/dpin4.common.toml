include = "signoff/dpin4.limits.toml"

# MODES
[[mode]]
name = "high"
sdc = ["constraints/dpin_high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/dpin_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpin_shift.sdc"]

# MACROS
# The kit's models of these register files have the wrong ports.
# The flow lays out the 128x64 macro from a run-time copy of its view whose
# M4 supply rails stand back from the pins as in the 64x64 view.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lef = "build/dpin4/lef/fakeregfile_128x64.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after the first global placement"

# POWER
# Sign-off takes the high-rate workload. The low row of the power table is a
# power-only run with -D power_mode=low -D power_run=test=low_rate.
[power]
workload = "$power_run"
mode = "$power_mode"

# PORTS
# hresetn has the AHB input budget, because the AHB front end takes it as a
# synchronous reset.
[[timing.port]]
name = ["hresetn"]
modes = ["high", "low"]
input_ns = [0.0, 1.25]

# CROSSINGS
# The AHB front end takes hresetn as a synchronous reset. Every other use of
# a reset port goes through a reset synchronizer.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.hreadyout_q", "u_regs.phase_valid", "u_regs.phase_write", "u_regs.phase_addr", "u_regs.wr_go", "u_regs.wr_addr", "u_regs.wr_data", "u_regs.rdata_q"]
reason = "AHB-Lite releases HRESETn just after a rising edge of HCLK (AMBA 3 AHB-Lite Protocol Specification, Reset), so the AHB front end uses it as a synchronous reset, and the constraints time it there with the budget of the other AHB inputs"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "ls_rst_n", "tp_rst_n"]
reason = "each reset port is asserted asynchronously and released through a reset synchronizer in every domain it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["g_stream[*].u_queue.read_gray", "g_stream[*].u_queue.desc_read_gray", "g_stream[*].u_queue.desc_write_gray",
        "u_sdp_queue.read_gray", "u_sdp_queue.desc_read_gray", "u_sdp_queue.desc_write_gray",
        "u_lane_fifo.read_gray", "u_lane_fifo.write_gray"]
reason = "Gray-coded FIFO pointers of the queues and the lane FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["g_stream[*].u_queue.u_rd_link.ack", "g_stream[*].u_queue.u_rd_link.in_reset",
        "g_stream[*].u_queue.u_wr_link.ack", "g_stream[*].u_queue.u_wr_link.in_reset",
        "u_sdp_queue.u_rd_link.ack", "u_sdp_queue.u_rd_link.in_reset",
        "u_sdp_queue.u_wr_link.ack", "u_sdp_queue.u_wr_link.in_reset",
        "u_lane_fifo.u_core_link.ack", "u_lane_fifo.u_core_link.in_reset",
        "u_lane_fifo.u_tp_link.ack", "u_lane_fifo.u_tp_link.in_reset"]
reason = "reset flags and acknowledges between the two sides of each two-clock FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_sync.request", "u_credit_sync.ack"]
reason = "request and acknowledge of the credit count handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ls_sender.req", "u_regs.u_core_sender.req",
        "u_regs.u_ls_snapshot_sender.req", "u_regs.u_core_snapshot_sender.req",
        "u_regs.u_ls_receiver.u_receiver.ack", "u_regs.u_ls_receiver.u_receiver.armed", "u_regs.u_ls_receiver.config_valid",
        "u_regs.u_core_receiver.u_receiver.ack", "u_regs.u_core_receiver.u_receiver.armed", "u_regs.u_core_receiver.config_valid",
        "u_regs.u_ls_counters.u_receiver.ack", "u_regs.u_ls_counters.u_receiver.armed",
        "u_regs.u_core_counters.u_receiver.ack", "u_regs.u_core_counters.u_receiver.armed",
        "u_regs.u_event_sync.src_req", "u_regs.u_event_sync.dst_ack"]
reason = "request, acknowledge and status bits of the configuration, snapshot and event handshakes"

[[crossing]]
scheme = "qualified"
from = ["g_stream[*].u_queue.desc_entry", "u_sdp_queue.desc_entry"]
reason = "descriptor FIFO words, read only behind the synchronized descriptor write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo.g_entry[*].stored"]
reason = "lane FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_credit_sync.held_returned", "u_credit_sync.held_sent", "u_credit_sync.held_idle", "u_credit_sync.held_restart"]
reason = "credit counts held stable from request to acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ls_committed", "u_regs.core_committed"]
reason = "committed configuration, frozen until every receiver has acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ls_counters.held", "u_regs.u_core_counters.held", "u_regs.u_core_counters.held_level"]
reason = "counter snapshots held stable from request to acknowledge"

# Each mux branch starts only while both select stages of the other branch
# are clear, so a first stage also feeds the other branch's first stage,
# which the synchronizer structure does not allow.
[[crossing]]
scheme = "other"
from = ["u_regs.ls_rate_high", "u_regs.tp_rate_high",
        "u_ls_mux.sel_high_sync1", "u_ls_mux.sel_high_sync2", "u_ls_mux.sel_low_sync1", "u_ls_mux.sel_low_sync2",
        "u_tp_mux.sel_high_sync1", "u_tp_mux.sel_high_sync2", "u_tp_mux.sel_low_sync1", "u_tp_mux.sel_low_sync2"]
reason = "rate selects and cross-coupled enables of the glitch-free clock muxes, each taken by two flops in its receiving clock. The clock mux pulse simulation switches both muxes each way"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register block completes every transfer with OKAY, so HRESP is tied low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "registers are 32-bit words on word addresses and every access size behaves as a word; HTRANS bit 1 alone tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[11]", "ahb_hwdata[15]", "ahb_hwdata[27]", "ahb_hwdata[31]"]
reason = "no register has a field at these write data bits"
