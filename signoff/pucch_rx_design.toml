# the parts' shared design. Each part's configuration includes it with the locked limits of its own name, and holds
# its build folder, modes and SRAM macro, since an included key cannot be overridden, each part times its own period
# and the part with 128-word memories has another macro

# budgets that the specification adds to the locked ones (Timing section of the specification)
[[timing.port]]
name = "rpt_ready"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "smp_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "srs_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# the functional budgets hold in shift mode too, where both clocks run at 10 ns
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "srs_*"
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# crossings, as the specification's Clocks and resets section describes them
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-stage synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.stage"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through its two-stage synchronizer on clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.upd_req", "u_ring.cap_req", "u_ue_list.upd_ack", "u_ue_list.cap_ack"]
reason = "request and acknowledge levels of the two four-phase handshakes, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "the shadow does not change while the update request is open, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ue_list.status_hold"]
to = ["u_ring.sr"]
reason = "the core loads the status word only when it takes a capture request, and takes the next one only after the ring side has loaded sr on the synchronized acknowledge and lowered the request, since no core reset clears the acknowledge; the word therefore stands still from the acknowledge to the load"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop but the reset synchronizers to a scan flop and stitches the chains, so scan_en selects shift and the scan ports are wired only after synthesis"
