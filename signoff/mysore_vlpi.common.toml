# POWER
# Activity over the workload's storm, the block's peak.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast", "axi_arsize", "axi_arburst"]
reason = "every transfer is an INCR burst of 32-byte beats, and every write is one beat, so these AXI fields are fixed"

[[allow]]
what = "constant_output"
names = ["its_rsp_data[1]", "its_rsp_data[2]", "its_rsp_data[3]", "its_rsp_data[4]", "its_rsp_data[5]", "its_rsp_data[6]", "its_rsp_data[7]"]
reason = "bits 7:1 of every response word are zero by the response format"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_reset", "u_ring.core_ack", "u_ring.cross_request"]
reason = "the core reset seen by the ring side, and the request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core_sync.stage"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_por_n"]
to = ["u_rst_por_sync.stage"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the power-on reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring_sync.stage"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the ring reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_write", "u_ring.cross_wdata", "u_ring.cross_addr"]
reason = "register access words held stable by the ring side while its request is up, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_rdata", "u_ring.core_error", "u_ring.core_aborted"]
reason = "read result held stable by the core side while its acknowledge is up, captured on the synchronized acknowledge"

