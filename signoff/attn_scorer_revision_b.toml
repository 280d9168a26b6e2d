# ============================================================================
# attn_scorer_revision_b.toml
# Sign-off configuration of the revision B block scorer
# ============================================================================

include = "signoff/attn_scorer.limits.toml"
design  = "designs/attn_scorer_revision_b.json"

[files]
synth = "build/revision_b/attn_scorer/1_synth.v"
odb   = "build/revision_b/attn_scorer/6_final.odb"
gds   = "build/revision_b/attn_scorer/6_final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/attn_scorer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_scorer_shift.sdc"]

# Partition port budget: 60% of the period outside the partition, and a
# minimum delay budget of 30 ps at the data inputs (specification, section 4.5)
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.030, 0.643]
output_ns = [0.0, 0.643]

[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.643]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.030, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ECO on revision A's final database
# The keep rule's flops are the only new sinks of the clock tree.
[frozen]
start  = "build/attn_scorer/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_keep.*"]
reason = "revision B adds the keep rule's flops of u_keep to existing clock tree leaves"

[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 300
