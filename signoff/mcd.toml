# ============================================================================
# mcd.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/mcd.limits.toml"
design  = "design.json"

[files]
synth = "build/mcd/1_synth.v"
odb   = "build/mcd/final.odb"
gds   = "build/mcd/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mcd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mcd_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Ports that the specification's limits leave out
# ----------------------------------------------------------------------------
# Scan, test, clock and reset pins in functional mode: a quarter of the core
# period each way, which the constraints give the scan ports.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 1.825]
output_ns = [0.0, 1.825]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Every port in scan shift: the functional budgets at the 40 ns test clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20
