# ============================================================================
# bermejo_attn_revision_b.toml
# Sign-off configuration of the revision B top level
# ============================================================================

include = ["signoff/bermejo_attn.limits.toml", "signoff/bermejo_attn.sources.toml"]
design  = "designs/bermejo_attn_revision_b.json"
patience = 3

[files]
synth = "build/bermejo_attn/1_synth.v"
odb   = "build/revision_b/bermejo_attn/6_final.odb"
gds   = "build/revision_b/bermejo_attn/6_final.gds"

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Hardened partitions
[[macro]]
name = "attn_slice"
lef  = "build/attn_slice/views/attn_slice.lef"
gds  = "build/attn_slice/6_final.gds"
lib  = { slow = "build/attn_slice/views/attn_slice_slow.lib", fast = "build/attn_slice/views/attn_slice_fast.lib", typical = "build/attn_slice/views/attn_slice_typical.lib" }

# The revision B scorer, signed off in its own run
[[macro]]
name   = "attn_scorer"
lef    = "build/revision_b/attn_scorer/views/attn_scorer.lef"
gds    = "build/revision_b/attn_scorer/6_final.gds"
lib    = { slow = "build/revision_b/attn_scorer/views/attn_scorer_slow.lib", fast = "build/revision_b/attn_scorer/views/attn_scorer_fast.lib", typical = "build/revision_b/attn_scorer/views/attn_scorer_typical.lib" }
report = "build/signoff/attn_scorer_revision_b.full/report.json"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bermejo_attn_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bermejo_attn_shift.sdc"]

# Scan ports in functional mode: 30% of the period outside the top
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.3213]
output_ns = [0.0, 0.3213]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_receiver.acknowledge", "u_config_receiver.reload", "u_config_ring.request"]
reason = "configuration handshake, each bit into a two-stage synchronizer (specification, section 3.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_ring.shadow"]
to     = ["u_config_receiver.pending"]
reason = "shadow word held while the request is high, loaded after the request is synchronized"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset.u_core_sync.reset_n_out", "u_reset.u_core_sync.stage1"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset.u_ring_sync.reset_n_out", "u_reset.u_ring_sync.stage1"]
reason = "asynchronous assertion, release through the ring reset synchronizer"
