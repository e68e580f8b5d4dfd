# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses, so the register block decodes apb_paddr[11:2] only"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_write.wptr_gray_level", "u_read_control.g_lane[*].rptr", "u_read_control.rptr_gray",
  "g_lane[*].u_front.error_gray_level", "u_telemetry_fifo.wptr_gray", "u_telemetry_fifo.wptr[3]",
  "u_telemetry_fifo.rptr_gray_r", "u_telemetry_fifo.rptr[3]"]
reason = "Gray-coded write, read and error-count pointers, one bit changing per source cycle; synthesis shares the top Gray bit with the binary pointer's"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_front.locked_level", "g_lane[*].u_front.heartbeat_level", "g_lane[*].u_write.overflow_level",
  "g_lane[*].u_write.stop_ack_level", "u_read_control.g_lane[*].state", "u_core_registers.irq_level"]
reason = "single-bit levels: lane lock, heartbeat, overflow and stop acknowledge into the core, stop request into the lane, interrupt into apb"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.req_toggle", "u_core_registers.ack_toggle"]
reason = "register access request and acknowledge toggles, each qualifying held data"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset.stage"]
reason = "core reset pin, asynchronous, into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_clock_reset.u_apb_reset.stage"]
reason = "apb reset pin, asynchronous, into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n_*"]
to = ["u_clock_reset.g_lane[*].u_reset.stage"]
reason = "lane reset pins, asynchronous, each into its lane's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.g_lane[*].u_reset.delay_line", "u_clock_reset.g_lane[*].u_reset.stage",
  "u_clock_reset.u_apb_reset.delay_line[3]", "u_clock_reset.u_apb_reset.stage[1]",
  "u_clock_reset.u_core_reset.delay_line[31]", "u_clock_reset.u_core_reset.stage[1]"]
reason = "domain-up flags, which fall with their domain's raw reset and enter each partner domain through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.req_write", "u_register_block.req_addr", "u_register_block.req_wdata"]
to = ["u_core_registers.access_write", "u_core_registers.access_word", "u_core_registers.access_data"]
reason = "register request held in apb_clk from before the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.ack_rdata", "u_core_registers.ack_error"]
to = ["u_register_block.apb_prdata", "u_register_block.apb_pslverr"]
reason = "read data and error bit held in core_clk from before the acknowledge toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_telemetry_fifo.storage"]
to = ["u_health.telem_word"]
reason = "telemetry FIFO words, written before the Gray write pointer that shows them and read only behind it"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# COVERAGE
[[coverage.exclude]]
module = "health"
text = ["compare_score <= (error_fit[33] && error_fit[32:31] != 2'b11)", "(!error_fit[33] && error_fit[32:31] != 2'b00)"]
reason = "error_fit is F/16, the sum of y(6x - 285) over the 96 samples of a 16-bit error delta, so its magnitude never exceeds 65535 * 6912 (below 2^29) and the saturation to 32-bit signed never applies"
