# the slice's implementation, judged alike at both speed grades
[files]
synth = "build/synth/l2t_slice.v"
def = "build/flow/$layout.def"
gds = "build/flow/10_finish.gds"

# the standard cells' Liberty of the kit in $PDK_ROOT (revision 0.1.4), which synthesis, the flow, the project's
# own timing and the hand-off views read, in place of the older copy (revision 0.1.3) that the sign-off reads by
# default; the older copy gave 0.163 ns more setup slack at 150 MHz on the same layout (specification, section
# Cell library)
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the flow's transition and fanout limits, which every mode SDC sets
[timing]
max_slew_ns = 0.59
max_fanout = 8

# the scan and ring outputs are unused outside their own modes, but every output keeps a budget
[[timing.port]]
name = "scan_out*"
modes = ["func", "ring"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_pct = [0.0, 40.0]

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after the first global placement"

# the workload that gives the activity for power, with the ring clock at its signed-off period
[power]
workload = "test=workload +ring_ns=50"

# resets in scan test, where test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ring_rst_n"]
reason = "test_mode selects the reset ports directly in place of the synchronizers' outputs, so in scan test the tester drives the resets of both domains as static levels"

# resets: asserted asynchronously, released through a reset_sync in each domain
[[crossing]]
scheme = "reset"
modes = ["func", "ring"]
from = ["core_rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously and release through two-flop reset synchronizers; the configuration reset is their OR, synchronized to core_clk"

# the core reset notice and the ring's answer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.reset_notice", "u_ring_node.reset_seen"]
reason = "four-phase handshake: the bridge raises the notice after every core reset and clears it once the ring's answer is high; each level crosses through a two-flop synchronizer"

# request and acknowledge of the ring commands
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_bridge.ack"]
reason = "four-phase handshake between the ring node and the ring bridge, each level through a two-flop synchronizer"

# command and result words, held stable while the handshake level that qualifies them is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd_read", "u_ring_node.cmd_address", "u_ring_node.cmd_data"]
reason = "the ring holds the command word from before it raises the request until the acknowledge returns; the bridge captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.result_data", "u_ring_bridge.result_rejected"]
reason = "the bridge holds the result from before it raises the acknowledge until the request falls; the ring node captures it on the synchronized acknowledge"
