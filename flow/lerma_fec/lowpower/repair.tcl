# ============================================================================
# repair.tcl : the frozen top's repair round, without buffer removal
# ============================================================================

# The third low-power top's repair stage stopped on the first move of its
# setup repair with GRT-0703 (no routing segment reaches a pin), on the
# routed database under the incremental global route, as remove_buffers
# stops there (the frozen top's eco.tcl says so). This script runs the
# frozen top's eco.tcl unchanged, with buffer removal left out of each of its
# timing repairs.
rename repair_timing ::lowpower_repair_timing
proc repair_timing {args} {
    ::lowpower_repair_timing {*}$args -skip_buffer_removal
}
source $::env(PROJECT_DIR)/flow/lerma_fec/eco.tcl
