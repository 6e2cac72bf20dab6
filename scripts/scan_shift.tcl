# ---------------------------------------------------------------
# scan_shift.tcl
# Scan chain lengths of a level's database
# ---------------------------------------------------------------

set design   $::env(DESIGN)
set database $::env(SCAN_DB)
set out      $::env(SCAN_OUT)
file mkdir $out

read_db $database
set block [ord::get_db_block]

# Chain lengths of the partition, for chains that pass through it
array set partition_length {}
array set partition_clock {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)] && $::env(SCAN_PARTITION_CHAINS) ne ""} {
    set file [open $::env(SCAN_PARTITION_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] != 3} continue
        lassign $line bit clock length
        set partition_length($bit) $length
        set partition_clock($bit) $clock
    }
    close $file
}

# ---------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Scan inputs and block pins reached from a net through buffers
proc chain_loads {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} { lappend found [list block $inst $bit] }
        } elseif {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[is_buffer $inst]} {
            lappend found {*}[chain_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# Whether a net reaches a port through buffers
proc reaches_port {net port {depth 0}} {
    if {$net eq "NULL" || $depth > 32} { return 0 }
    if {[lsearch -exact [$net getBTerms] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_buffer $inst]} {
            if {[reaches_port [[$inst findITerm X] getNet] $port [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

# ---------------------------------------------------------------
# Chains
# ---------------------------------------------------------------
# The level's own chains, then those that pass through partitions
array set chain_clock {}
foreach chain $::env(PLACE_SCAN_CHAINS) {
    lassign [split $chain :] index clock
    set chain_clock($index) $clock
}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    if {[info exists chain_clock($index)]} continue
    set chain_clock($index) "partition"
    foreach load [chain_loads [$bterm getNet]] {
        lassign $load kind inst bit
        if {$kind eq "block" && [info exists partition_clock($bit)]} { set chain_clock($index) $partition_clock($bit) }
    }
}

set failures 0
set lengths {}
set members {}
foreach index [lsort -integer [array names chain_clock]] {
    set clock $chain_clock($index)
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set length 0
    set flops {}
    set last ""
    set net [$scan_in getNet]
    set problem ""
    while {$length < 100000} {
        set loads [chain_loads $net]
        if {[llength $loads] > 1} {
            set problem "forks into [llength $loads] scan inputs after $length flops"
            break
        }
        if {![llength $loads]} break
        lassign [lindex $loads 0] kind inst bit
        if {$kind eq "flop"} {
            incr length
            lappend flops $inst
            set last [$inst getName]
            set net [[$inst findITerm Q] getNet]
        } else {
            if {![info exists partition_length($bit)]} {
                set problem "no length for chain $bit of [$inst getName]"
                break
            }
            incr length $partition_length($bit)
            set last "[$inst getName]/scan_out\[$bit\]"
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        }
    }
    if {$problem eq "" && (!$length || ![reaches_port $net $scan_out])} {
        set problem "ends after $length flops away from scan_out\[$index\]"
    }
    if {$problem ne ""} {
        puts "FAIL chain $index $problem"
        incr failures
    }
    puts [format "chain %-3d %-9s %5d flops, last %s" $index $clock $length $last]
    lappend lengths "$index $clock $length"
    dict set members $index $flops
}

set file [open $out/chains.txt w]
puts $file [join $lengths \n]
close $file

# ---------------------------------------------------------------
# Fault case
# ---------------------------------------------------------------
# A chain that skips its second flop, written as a netlist of its own,
# while the lengths above stay those of the database.
if {[info exists ::env(SCAN_FAULT_CHAIN)] && $::env(SCAN_FAULT_CHAIN) ne ""} {
    lassign [dict get $members $::env(SCAN_FAULT_CHAIN)] first second third
    set scan_data [$third findITerm SCD]
    $scan_data disconnect
    $scan_data connect [[$first findITerm Q] getNet]
    puts "fault: [$third getName] follows [$first getName], skipping [$second getName]"

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] POWER]
            if {![llength [lsearch -all -inline -not $signals GROUND]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
}

if {$failures} {
    puts "SCAN TRACE FAILED: $failures"
    exit 1
}
