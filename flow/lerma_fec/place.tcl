# ============================================================================
# place.tcl : scan stitching of the top's own flops
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# Chains 0 to 7 run through the engines. The top's clk flops form chains 8 to
# 10 and its ctrl_clk flops chain 11, so that no chain mixes the clocks.
set core_flops [scan_flops clk]
set control_flops [scan_flops ctrl_clk]
scan_check_domains $core_flops $control_flops
scan_stitch $core_flops {8 9 10} scan_en
scan_stitch $control_flops {11} scan_en

# Supplies of the cells added since the grid was built
global_connect
