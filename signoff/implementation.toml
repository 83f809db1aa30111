# the implementation's part of every level's configuration: inserted scan, crossings and the scan
# ports' budgets in func; each level names its own macros

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains stitched after global placement, so scan_out is driven only in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronized resets follow the reset ports directly, so scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.request", "u_ring.acknowledge", "u_ring.new_data", "u_ring.holding_loaded"]
to = ["u_ring.u_request_sync.first_stage", "u_settings.u_acknowledge_sync.first_stage", "u_settings.u_new_data_sync.first_stage", "u_settings.u_loaded_sync.first_stage"]
reason = "the handshake's request and acknowledge, the new data level and the holding registers' full mark each enter a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding"]
to = ["u_settings.staging"]
reason = "the holding registers change only at a ring edge with the acknowledge low since the edge before, and a ring reset does not clear them; staging loads them only at the first core edge that sees the synchronized acknowledge and full mark, within four core cycles of the acknowledge rising, and the acknowledge then stays high for at least one ring period"

# the chains shift only in the shift mode, but func times their ports with the budgets of the
# domain that each chain serves, as constraints/func.sdc sets them
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
