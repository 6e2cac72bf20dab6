# ---------------------------------------------------------------
# spare_table.tcl
# Spare cell clusters of both levels
# ---------------------------------------------------------------

source flow/scan.tcl

proc fail {message} {
    puts "FAIL $message"
    flush stdout
    exit 1
}

foreach name {FIGURES_RUN SPARE_TABLE_RST SPARE_TABLE_STAGE SPARE_TABLE_LEVELS BUILD_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set run    $::env(FIGURES_RUN)
set rst    $::env(SPARE_TABLE_RST)
set stage  $::env(SPARE_TABLE_STAGE)
set levels $::env(SPARE_TABLE_LEVELS)
set place  [expr {$stage eq "9_final" ? "final layout" : "$stage database"}]

# Gate kinds in table order; any other kind follows by name.
set kind_order {nand2 nor2 and2 or2 xor2 inv mux2 a21oi buf1 buf2 buf4 buf8 dlygate diode}

proc um {value dbu} { return [format %.1f [expr {$value / double($dbu)}]] }

# ---------------------------------------------------------------
# Spares of each level
# ---------------------------------------------------------------
# Each level is read into a database of its own, so that one session
# covers both.
array set masters_of {}
foreach level $levels {
    set path $::env(BUILD_DIR)/$level/$stage.odb
    if {![file exists $path]} { fail "$level: no database $path, the flow has not built it" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} { fail "$path holds [$block getName], not $level" }
    set dbu [$block getDbUnitsPerMicron]

    array unset members
    array unset flop_clocks
    set misnamed {}
    set unclocked {}
    set area($level) 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {![regexp "^spare_${level}_(\[^_\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> cluster kind]} {
            lappend misnamed $name
            continue
        }
        set master [$inst getMaster]
        set area($level) [expr {$area($level) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend masters_of($kind) [$master getName]
        lappend members($cluster) [list $inst $kind]

        # A spare flop is named by the clock port that its clock pin
        # traces back to, through the tree built over it.
        if {$kind eq "flop"} {
            set pin [$inst findITerm CLK]
            set clock [expr {$pin eq "NULL" ? "" : [clock_source $pin]}]
            if {$clock eq ""} {
                lappend unclocked $name
            } else {
                lappend flop_clocks($cluster) $clock
            }
        }
    }
    if {![array size members] && ![llength $misnamed]} { fail "$level: $path holds no spare cell" }
    if {[llength $misnamed]} {
        fail "$level: [llength $misnamed] spares not named spare_${level}_<cluster>_<kind>_<n>, such as [lindex $misnamed 0]"
    }
    if {[llength $unclocked]} {
        fail "$level: [llength $unclocked] spare flops trace to no clock port, such as [lindex $unclocked 0]"
    }

    # Extra clusters first, then the grid in order
    set names [lsort -dictionary [array names members]]
    set names [concat [lsearch -all -inline -not -regexp $names {^c[0-9]+$}] \
        [lsearch -all -inline -regexp $names {^c[0-9]+$}]]

    set kinds {}
    foreach cluster $names {
        foreach member $members($cluster) { lappend kinds [lindex $member 1] }
    }
    set gate_kinds {}
    foreach kind [concat $kind_order [lsort [lsort -unique $kinds]]] {
        if {$kind in {flop tie} || $kind in $gate_kinds || $kind ni $kinds} continue
        lappend gate_kinds $kind
    }
    set columns($level) $gate_kinds

    set rows {}
    array unset total
    foreach cluster $names {
        set sum_x 0.0
        set sum_y 0.0
        array unset count
        foreach member $members($cluster) {
            lassign $member inst kind
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count($kind)
            incr total($kind)
        }
        set size [llength $members($cluster)]
        set row [list $cluster [um [expr {$sum_x / $size}] $dbu] [um [expr {$sum_y / $size}] $dbu]]
        foreach kind [concat $gate_kinds tie] {
            lappend row [expr {[info exists count($kind)] ? $count($kind) : 0}]
        }

        # Flops by clock, the most numerous first
        set hosted {}
        if {[info exists flop_clocks($cluster)]} {
            set by_clock {}
            foreach clock [lsort -unique $flop_clocks($cluster)] {
                lappend by_clock [list [llength [lsearch -all $flop_clocks($cluster) $clock]] $clock]
            }
            foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $by_clock]] {
                lappend hosted [join $entry " "]
            }
        }
        lappend row [expr {[llength $hosted] ? [join $hosted ", "] : "none"}]
        lappend rows $row
    }

    set gates 0
    set sums {}
    foreach kind [concat $gate_kinds tie] {
        set value [expr {[info exists total($kind)] ? $total($kind) : 0}]
        lappend sums $value
        if {$kind ne "tie"} { incr gates $value }
    }
    set flops [expr {[info exists total(flop)] ? $total(flop) : 0}]
    lappend rows [list "All" "" "" {*}$sums "$flops"]
    set table($level) $rows
    set totals($level) [list [llength $names] $gates $flops [lindex $sums end]]
    utl::info CHK 20 "$level: [llength $names] clusters, $gates gates and diodes, $flops flops, [lindex $sums end] ties"
    odb::dbDatabase_destroy $db
}

# ---------------------------------------------------------------
# Document
# ---------------------------------------------------------------
# A simple table, its columns as wide as their longest entry; the first
# row is the header.
set text {}
proc table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set length [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $length
            } elseif {$length > [lindex $widths $column]} {
                lset widths $column $length
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    set count 0
    foreach row $rows {
        incr count
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
        if {$count == 1} { lappend lines $rule }
    }
    lappend lines $rule
    lappend ::text {*}$lines ""
}

proc paragraph {sentences} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $sentences] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend ::text {*}$lines $line ""
}

proc thousands {value} {
    regsub -all {\d(?=(\d{3})+(?!\d))} $value {&,} value
    return $value
}

# Kinds and their cells
set rows [list {Kind Cell}]
foreach kind [concat $kind_order [lsort [array names masters_of]]] {
    if {![info exists masters_of($kind)] || [info exists listed($kind)]} continue
    set listed($kind) 1
    lappend rows [list $kind [join [lsort -unique $masters_of($kind)] ", "]]
}
lappend text ".. part kinds" ""
paragraph "The spare cells of both levels in $run are of the kinds given in the\
    following table."
table $rows
lappend text ".. end of part" ""

foreach level $levels {
    lassign $totals($level) clusters gates flops ties
    lappend text ".. part $level" ""
    paragraph "The spare clusters of $level in the $place of $run are given in\
        the following table. The centre is the mean of the cluster's cells\
        (um, origin at the south-west corner of $level), the kind columns\
        count its cells, and its flops are given by the clock port that\
        their clock pins trace back to."
    table [concat [list [list Cluster x y {*}$columns($level) tie Flops]] $table($level)]
    paragraph "$level holds $clusters clusters with $gates spare gates and\
        diodes, $flops spare flops and $ties tie cells, [thousands [format %.1f $area($level)]] um2\
        in all."
    lappend text ".. end of part" ""
}

set channel [open $rst w]
puts $channel ".. ---------------------------------------------------------------"
puts $channel ".. [file tail $rst]"
puts $channel ".. Spare cell clusters of both levels"
puts $channel ".. ---------------------------------------------------------------"
puts $channel ".. Generated by scripts/spare_table.tcl from the $stage databases of $run; not edited by hand."
puts $channel ""
puts -nonewline $channel [join $text \n]
close $channel
utl::info CHK 21 "wrote $rst"
