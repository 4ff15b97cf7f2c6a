[power]
workload = "case=power"
from_ns = "activity_start_ns"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.ring_ack", "u_ring_node.request"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.reset_stage1"]
reason = "asynchronous ring reset, synchronized by its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.reset_stage1"]
reason = "asynchronous core reset, synchronized by its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_stage2"]
reason = "the synchronized core reset reaches the ring node through a two-flop sync_cell, so that the node answers with ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.ring_status", "u_register_file.ring_read_data"]
to = ["u_ring_node.response_status", "u_ring_node.response_read_data"]
reason = "status and read data are held while the acknowledge is high, and taken after its synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_op", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_register_file.access_op", "u_register_file.access_address", "u_register_file.access_data"]
reason = "operation, address and data are held while the request is high, and applied after its synchronized edge"

[[coverage.exclude]]
module = "capture_write"
text = ["if (beam_state == WINDOW_FILLING) begin"]
reason = "a burst start is skipped only on a locked beam, and a beam is locked only once its window is COMPLETE, so a skipped start never meets a FILLING window"

[[coverage.exclude]]
module = "search_maximum"
text = ["end else if (cycle_first) begin"]
reason = "lanes 0 and 1 are valid in every slot, so the first cycle of a pass always holds a candidate and always wins"
