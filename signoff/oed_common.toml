design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the project's plain models: replace on write, read data only after a read
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/mem/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/mem/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# scan ports in the functional mode, where scan_en is held low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# every port while shifting at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the boundary of the specification's port budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# apb ports the bridge does not need: byte offsets, protection and the enable, whose phase the
# bridge tracks from its own state
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_penable"]
reason = "the register map ignores the byte offset and pprot, and the bridge follows the transfer phase from its own state"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.stages*"]
modes = ["func"]
reason = "two-stage synchronizer, asserted at once and released on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset_sync.stages*"]
modes = ["func"]
reason = "two-stage synchronizer, asserted at once and released on pclk"

# The synchronizer output asserts at once through the clear of its last stage, and the functional
# flip-flops take it as a synchronous reset. The reset is held for at least 32 cycles of clk or 4 of
# pclk, so a capture made unstable by the assertion is overwritten before the release, which is
# synchronous.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion of the core reset into synchronously reset flip-flops, released on clk by its synchronizer"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous assertion of the APB reset into synchronously reset flip-flops, released on pclk by its synchronizer"

# four-phase handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["apb_bridge.request", "apb_core.acknowledge", "apb_core.core_ready"]
reason = "request, acknowledge and core ready each pass a two-stage synchronizer"

# the access is held stable from a cycle before the request rises until the acknowledge falls, and
# the response from the acknowledge until the request falls
[[crossing]]
scheme = "qualified"
from = ["apb_bridge.hold_write", "apb_bridge.hold_kind", "apb_bridge.hold_index", "apb_bridge.hold_wdata"]
reason = "copied by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["apb_core.response_data"]
reason = "taken by the bridge when the synchronized acknowledge rises"
