# ============================================================================
# place.tcl : scan stitching and the ext_scale fence
# ============================================================================

source $::env(PROJECT_DIR)/flow/lib/scan.tcl
source $::env(PROJECT_DIR)/flow/lib/floorplan.tcl

# Scan chains
scan_stitch [scan_flops] {0 1} scan_en

# ext_scale fence
# The extrinsic scale is to be changed by a later ECO, which adds gates and no
# flops. Each ext_scale instance gets its own fence at half density, so that
# the new gates fit beside the old ones without moving a neighbour.
set modules {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*ext_scale[^/]*)/} $name -> module]} {
        dict lappend modules $module $inst
    }
}
if {![dict size $modules]} {
    utl::error FLW 920 "Floorplan: no ext_scale cells found"
}
set index 0
dict for {module insts} $modules {
    density_fence ext_scale_fence_$index $insts 0.5
    incr index
}

# Supplies of the cells added since the grid was built
global_connect
