# ============================================================================
# ci_check.tcl : placed database against its constraints and grid
# ============================================================================

# openroad -exit flow/lib/ci_check.tcl, with CHECK_ODB, CHECK_SDC,
# CHECK_LIBS and CHECK_MODES set. Every failure is printed with the word
# FAIL, and the session exits with status 1 after all checks have run.

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ============================================================================
# Constraints in every mode
# ============================================================================

foreach mode $::env(CHECK_MODES) {
    set ::env(SDC_MODE) $mode
    sta::redirect_string_begin
    set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
    set read_log [sta::redirect_string_end]
    if {$read_error} {
        fail "$mode: the constraints stop with: $message"
        continue
    }
    foreach line [split $read_log "\n"] {
        if {[regexp -nocase {not found|matches nothing|no .* matched} $line]} {
            fail "$mode: $line"
        }
    }

    sta::redirect_string_begin
    check_setup -verbose
    set setup_log [string trim [sta::redirect_string_end]]
    if {$setup_log ne ""} {
        set lines [split $setup_log "\n"]
        fail "$mode: check_setup reports [llength $lines] lines, first: [join [lrange $lines 0 5] { | }]"
    }
    puts "$mode: constraints checked"
}

# ============================================================================
# Macros
# ============================================================================

set die [$block getDieArea]
set grid 5
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "macros: [llength $macros] checked"

# ============================================================================
# Supplies
# ============================================================================

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$floating < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr floating
        }
    }
}
if {$floating > 10} {
    fail "[expr {$floating - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {![llength [$net getSWires]]} {
        fail "supply net [$net getName] has no grid"
        continue
    }
    if {![llength [$net getBTerms]]} {
        fail "supply net [$net getName] has no pin"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "supply net [$net getName]: $message"
    }
}
puts "supplies: checked"

if {$failures} {
    puts "CHECK FAILED: $failures failures"
    exit 1
}
puts "CHECK PASSED"
