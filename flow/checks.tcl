# ---------------------------------------------------------------
# checks.tcl
# Flow checks that stop a stage
# ---------------------------------------------------------------

# Constraints read with every timer warning taken as an error, so a name
# that matches nothing stops the flow.
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line]} {
        utl::error FLW 1 "$sdc: $line"
    }
}

# Every endpoint timed, every input and output budgeted, no loop
proc check_constraints {} {
    tee -variable messages {
        check_setup -unconstrained_endpoints -no_input_delay -no_output_delay \
            -no_clock -loops -multiple_clock -generated_clocks
    }
    if {[regexp {Warning: [^\n]*} $messages line]} {
        utl::error FLW 2 "constraints: $line"
    }
}

# Macros inside the core, on the grid, fixed and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::error FLW 3 "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 4 "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            utl::error FLW 5 "macro $name is off the manufacturing grid"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::error FLW 6 "macro $name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
}

# Every supply pin on a supply net, and each net a connected grid; before
# detailed placement only the grid and the macros are judged.
proc check_supplies {nets {stage placed}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                utl::error FLW 7 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
    set options {}
    if {$stage eq "floorplan"} { set options -floorplanning }
    foreach net $nets {
        check_power_grid -net $net {*}$options
    }
}
