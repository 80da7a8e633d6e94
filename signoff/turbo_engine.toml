# ============================================================================
# turbo_engine.toml : sign-off configuration of the partition
# ============================================================================

# The frozen design is the variant "base"; each variant's design, files and
# start database stand in signoff/turbo_engine-VARIANT.toml.
include = ["signoff/turbo_engine.limits.toml", "signoff/turbo_engine-$variant.toml"]
name    = "turbo_engine-$variant"

[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/turbo_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/turbo_engine.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, one set for all four placements
# ----------------------------------------------------------------------------

# The top's 4.5 ns and the 0.7 ns kept for the clock offset between the levels
[[timing.port]]
name      = ["desc_*", "fetch_*", "dec_*", "tbl_*", "stat_*"]
input_ns  = [0.0, 5.208]
output_ns = [0.0, 5.208]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name   = ["clk", "rst_n"]
driver = "sg13g2_buf_4"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# The bench is the top's, whose banks are this macro
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["fetch_data[60]", "fetch_data[61]", "fetch_data[62]", "fetch_data[63]"]
reason = "bits 63:60 of a bank word are not used (Lerma-FEC Interface Specification, section 4.1)"

# ----------------------------------------------------------------------------
# Crossings and inserted test logic
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the partition reset is asynchronous at its pin and enters a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the synchronizer is bypassed and rst_n is a static test control, held inactive by the tester while scan_en and the clock run"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out, as a release of a block over 10,000
# cells leaves them out. With them the partition's deck ran past 75 minutes.
[decks]
extra_rules = false
