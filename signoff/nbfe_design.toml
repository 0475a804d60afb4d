# macros, inserted scan, listed structure and crossings, shared by both revisions
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# reserved grant bit
[[allow]]
what = "unread_input"
names = ["grant_data[23]"]
reason = "bit 23 is reserved in both grant words (interface reference, Grants)"

# register handshake between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_access.ack", "u_ring_node.u_frame.req"]
reason = "request and acknowledge toggles, each through a two-stage synchronizer in the receiving domain"

# The core samples the register file's read value at the held address in every cycle, and copies that sample into
# the result only in the cycle in which the synchronized request toggle differs from the acknowledge. The address has
# then been stable for at least two core cycles, so the sample that is copied is settled.
[[crossing]]
scheme = "other"
from = ["u_ring_node.u_frame.address"]
to = ["u_ring_node.u_access.staged_mapped", "u_ring_node.u_access.staged_value"]
reason = "free-running sample of the read value, used only one cycle after the synchronized request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_frame.address", "u_ring_node.u_frame.write", "u_ring_node.u_frame.write_data"]
reason = "held from the request toggle until the acknowledge returns, and copied in the core only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_access.mapped"]
to = ["u_ring_node.u_frame.slot_status"]
reason = "held from the acknowledge toggle until the next request, and loaded in the ring domain only after the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_access.read_data"]
to = ["u_ring_node.u_frame.result_data"]
reason = "held from the acknowledge toggle until the next request, and loaded in the ring domain only after the synchronized acknowledge toggle changes"

# resets, asserted asynchronously and released through a synchronizer in each domain
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.stage1", "u_ring_node.u_ring_reset_sync.stage2"]
reason = "ring reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_ring_node.u_core_reset_at_ring.stage1"]
reason = "the core reset is sampled as data by a two-stage synchronizer in ring_clk, so the ring side blocks the handshake while the core is in reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_at_core.stage1"]
reason = "the ring reset is sampled as data by a two-stage synchronizer in core_clk, so the core side blocks the handshake while the ring is in reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_ring_node.u_core_reset_at_ring.q", "u_ring_node.u_ring_reset_at_core.q"]
reason = "each side's view of the other reset returns through a two-stage synchronizer, so a side clears its half of the handshake only after the other has blocked"

# mutants
# No module is kept out of the draw, since a [[mutants.keep]] entry would take every mutant of its module with it.
# Two survivors of the draw over all modules stay. Accumulator 0's write-buffer entry 1 fills only when a push meets
# a blocked port while entry 0 is full, and the combiner issues at most one port read and one WRITE or ADD in four
# cycles, so that entry is never loaded from the ports; the sets unit bench reaches it at the full rate rule. The
# other changes only a clock gate's test enable under test_mode and scan_en, which [[inserted]] holds at 0.

# The kit's extra DRC rules (latch-up and the maximal rule set) take about 3 hours per revision on one core each
# and 2 to 6 GB per KLayout job; with them a whole run of both revisions does not fit one working day on a 48 GB
# machine. Sign-off applies the rule set of a release run (the main rules); `make drc-extra` runs the extra rules
# on each revision's final GDS in a run of its own.
[decks]
extra_rules = false
