# ============================================================================
# lerma_fec.toml : sign-off configuration of the top level
# ============================================================================

# The frozen design is the variant "base"; each variant's design, files and
# partition views stand in signoff/lerma_fec-VARIANT.toml.
include = ["signoff/lerma_fec.limits.toml", "signoff/lerma_fec-$variant.toml"]
name    = "lerma_fec-$variant"
related_clocks = [["clk", "ctrl_clk"]]

# The die is 11 mm2 with 35,000 cells and four partitions, so the decks and
# the gate-level bench run past the stock time-outs.
patience = 2

[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lerma_fec.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lerma_fec.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings and inserted test logic
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous at their pins and enter two-stage synchronizers in each domain that uses them"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["shift"]
reason = "in test mode the synchronizers are bypassed and both resets are static test controls, held inactive by the tester while scan_en and the clocks run"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words and the protection inputs are ignored (Lerma-FEC Interface Specification, section 2.4)"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["dm_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = ["fr_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 9.7]
output_ns = [0.0, 9.7]

[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Extra bench and planted faults
# ----------------------------------------------------------------------------

# The testbench with a step that discards beats in front of stored groups,
# a patched copy made by make discards-bench
[[extra_bench]]
top      = "lerma_fec_discards_tb"
files    = ["tb/axi_lite_master.sv", "tb/dm_beat_driver.sv", "tb/fr_stream_checker.sv", "build/bench/discards/tb/lerma_fec_tb.sv"]
plusargs = ["+test=ingest_errors"]

# A beat pushed into the write queue on beat_go or the write rule alone. The
# extra bench runs in the coverage and mutant checks only, so the fault is
# caught by the discards bench run as an own test.
[[fault]]
patch   = "tests/faults/ingest_slot_push.patch"
command = "BENCH_TB=discards bash tests/bench/run.sh"
says    = "BENCH FAIL"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out, as a release of a block over 10,000
# cells leaves them out. With them the partition's deck ran past 75 minutes.
[decks]
extra_rules = false
