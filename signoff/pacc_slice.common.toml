# Settings that every configuration shares: the macros, the inserted scan ports and the
# clock-domain crossings. Each configuration names its own layout files.

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by placement after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_ring_n"]
reason = "asynchronous reset pins, each sampled by a two-flop reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.commit_request"]
reason = "table, control and read requests and the settings commit, as levels and toggles from clk_ring into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_target", "u_bridge.request_write", "u_bridge.request_lane", "u_bridge.request_bin", "u_bridge.request_data"]
reason = "request words held in clk_ring until the acknowledge returns, taken in clk_core only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.staged_*"]
reason = "staged settings held in clk_ring while a commit is pending, copied in clk_core only after the synchronized commit"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_toggle", "u_bridge.commit_acknowledge"]
reason = "acknowledge toggle and commit acknowledge from clk_core into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data"]
reason = "read data held in clk_core, taken in clk_ring only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.write_pointer_gray", "u_result_fifo.read_pointer_gray"]
reason = "result FIFO Gray pointers, one bit changing a step, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.memory*"]
reason = "result FIFO words, read in clk_fab only at entries that the synchronized write pointer shows written"
