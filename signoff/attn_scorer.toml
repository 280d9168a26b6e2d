# ============================================================================
# attn_scorer.toml
# Sign-off configuration of the block scorer partition
# ============================================================================

include = "signoff/attn_scorer.limits.toml"
design  = "designs/attn_scorer.json"

[files]
synth = "build/attn_scorer/1_synth.v"
odb   = "build/attn_scorer/6_final.odb"
gds   = "build/attn_scorer/6_final.gds"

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
