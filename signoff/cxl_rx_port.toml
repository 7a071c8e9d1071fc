include = "signoff/cxl_rx_port.limits.toml"
design = "designs/cxl_rx_port.json"
patience = 3

[files]
synth = "build/cxl_rx_port/1_synth.v"
odb = "build/cxl_rx_port/6_final.odb"
gds = "build/cxl_rx_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cxl_rx_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxl_rx_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, and scan_en is 0 in functional mode"

# PORT BUDGETS
# The link side abuts the top's south edge, so its budgets are the top's.
# Core-side ports leave or reach a register of the top across up to 600 um
# of repeated wire, which takes the larger share of the period.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "lnk_flit*"
input_ns = [0.0, 0.70]

[[timing.port]]
name = "lnk_req_credit"
output_ns = [0.0, 0.80]

[[timing.port]]
name = "lnk_rx_ready"
output_ns = [0.0, 0.80]

[[timing.port]]
name = "wdp_*"
output_ns = [0.0, 0.80]

[[timing.port]]
name = "req_ready"
input_ns = [0.0, 0.90]

[[timing.port]]
name = "credit*"
input_ns = [0.0, 0.90]

[[timing.port]]
name = "port_id"
input_ns = [0.0, 0.90]

[[timing.port]]
name = "req_*"
output_ns = [0.0, 0.95]

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.95]

[[timing.port]]
name = "flushing"
output_ns = [0.0, 0.95]

[[timing.port]]
name = "drop_count"
output_ns = [0.0, 0.95]

# Scan ports take half of the shift period outside in shift, and the share of
# their own clock's period that the top's budgets leave in functional mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["lnk_flit[12]", "lnk_flit[13]", "lnk_flit[14]", "lnk_flit[15]",
         "lnk_flit[528]", "lnk_flit[529]", "lnk_flit[530]", "lnk_flit[531]",
         "lnk_flit[532]", "lnk_flit[533]", "lnk_flit[534]", "lnk_flit[535]",
         "lnk_flit[536]", "lnk_flit[537]", "lnk_flit[538]", "lnk_flit[539]",
         "lnk_flit[540]", "lnk_flit[541]", "lnk_flit[542]", "lnk_flit[543]"]
reason = "flit bits 15:12 are reserved header bits and bits 543:528 are the CRC, which is checked upstream and ignored here"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg", "u_lnk_reset.stage1_reg", "u_lnk_reset.stage2_reg"]
reason = "raw pin resets, asserted asynchronously and released on their own clock by reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_lanes.g_lane[*].u_write_pointer.gray[*]_reg", "u_response_fifo.u_write_pointer.gray[*]_reg"]
reason = "write pointers of the request lanes and the response FIFO, registered Gray codes that cross to core_clk bit by bit through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_cross.received_gray[*]_reg", "u_credit_cross.read_gray[*]_reg"]
reason = "running counts of credits received and requests read, registered Gray codes that move by one a core cycle and cross to lnk_clk bit by bit through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_drop_count.follower_gray[*]_reg"]
reason = "registered Gray count that follows the drop count one step a link cycle and crosses to core_clk bit by bit through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush.core_busy_reg", "u_flush.link_busy_reg", "u_flush.link_done_reg"]
reason = "flush handshake levels, each held until the other side has answered, through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_reg", "u_lnk_reset.stage2_reg"]
reason = "synchronized reset levels, held for at least eight cycles, that start a flush on the other side through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_request_lanes.g_lane[*].entry[*][*]_reg"]
to = ["u_core_tx.fetch_data[*]_reg"]
reason = "request lane words, read only at an index behind the synchronized write pointer of their lane and loaded only when that pointer shows the lane not empty"

[[crossing]]
scheme = "qualified"
from = ["u_response_fifo.entry[*][*]_reg"]
to = ["u_response_fifo.rsp_data[*]_reg", "u_response_fifo.rsp_valid[*]_reg"]
reason = "response FIFO words, read only at an index behind the synchronized write pointer and loaded only when that pointer shows the FIFO not empty"
