# Entries of the design that 1.0 and the 1.1 ECO share

# The widest writable register is a 12-bit threshold, so the upper write data is ignored
[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 11, and writes to bits that a register does not define are ignored"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/oriole_qm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/oriole_qm_shift.sdc"]

# Tester budget in scan shift, which the specification leaves to the project:
# 2 to 10 ns in, 10 ns out, on the 40 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional use, which the specification leaves to the project:
# the chains carry no data there, so 1 ns outside the block on each chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

# Scan is stitched after placement; the chains' ports stand in the RTL tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Raw resets reach only the reset synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "line_rst_n", "lan_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released by two edges of its own clock"

# In shift mode test_mode bypasses the synchronizers, so the ports drive the reset trees
[[crossing]]
scheme = "other"
from = ["core_rst_n", "line_rst_n", "lan_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "the reset bypass for test; recovery and removal are timed from the ports on the shift clock"

# Gray pointers and flush handshakes of the line FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_line_fifo.u_write_gray_sync.d", "u_line_fifo.line_request", "u_line_fifo.line_ack",
        "u_line_fifo.read_gray", "u_line_fifo.read_binary[4]", "u_line_fifo.core_request", "u_line_fifo.core_ack"]
reason = "Gray pointers change one bit at a time (synthesis keeps one register for the top bit of the binary and Gray read counts, which are equal); the flush request and acknowledge are held levels"

# Gray pointers and flush handshakes of the egress FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.u_write_gray_sync.d", "u_egress_fifo.core_request", "u_egress_fifo.core_ack",
        "u_egress_fifo.read_gray", "u_egress_fifo.read_binary[4]", "u_egress_fifo.lan_request", "u_egress_fifo.lan_ack"]
reason = "Gray pointers change one bit at a time (synthesis keeps one register for the top bit of the binary and Gray read counts, which are equal); the flush request and acknowledge are held levels"

# Access handshake and flush handshakes of the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.access_request", "u_apb_bridge.access_ack", "u_apb_bridge.apb_request",
        "u_apb_bridge.apb_ack", "u_apb_bridge.core_request", "u_apb_bridge.core_ack"]
reason = "four-phase request and acknowledge levels"

# Line-side drop count into the register file
[[crossing]]
scheme = "synchroniser"
from = ["line_drop_gray"]
reason = "a Gray count, one bit changes per drop"

# FIFO storage and held APB access and response, read only behind a synchronized pointer or request
# u_apb_bridge.response_* names response_data and response_error, as the crossing constraints do; synthesis
# removes response_error while the register file ties cfg_error low, so the netlist has response_data alone.
[[crossing]]
scheme = "qualified"
from = ["u_line_fifo.entries", "u_egress_fifo.entries", "u_apb_bridge.held_write",
        "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.response_*"]
reason = "entries are read only once the synchronized write pointer covers them; the held access is loaded only at the apb_clk edge that raises the access request, which waits for every flush and acknowledge to end, so it is held from request to acknowledge, also while apb_rst_n acts; the response, data and error, is held from acknowledge until the request falls"
