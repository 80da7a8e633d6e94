# ============================================================================
# clock.tcl : constraints after the tree, repair, power recovery
# ============================================================================

# An SRAM clock pin is a heavier load than a cluster of eight registers, so
# its leaf buffer is made a 16x one to keep its slew under 150 ps.
foreach inst [get_cells -hier *] {
    if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![string match *CLK [get_name $pin]]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        replace_cell [get_cells -of_objects $driver] sg13g2_buf_16
    }
}

# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper

# Cells on paths with more than 0.4 ns of slack are downsized. The margin is
# what global and detailed routing took from the frozen partition's paths.
repair_timing -recover_power 100 -setup_margin 0.4
detailed_placement
check_placement

# Supplies of the tree and repair buffers
global_connect
