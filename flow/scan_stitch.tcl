# Scan chain stitching

set stitch_block [ord::get_db_block]
set stitch_db [ord::get_db]
set stitch_chains 12
set stitch_band [expr {5 * [$stitch_block getDbUnitsPerMicron]}]
set stitch_fanout 24

# Collect the scan flops and clock gates with their places
set stitch_flops {}
set stitch_gates {}
foreach inst [$stitch_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lassign [$inst getLocation] x y
        lappend stitch_flops [list $inst $x $y [string match SDFL* $master]]
    } elseif {[string match ICG* $master]} {
        lappend stitch_gates $inst
    } elseif {[string match DFF* $master]} {
        error "stitch: [$inst getName] is not a scan flop; run scan replacement first"
    }
}
set stitch_count [llength $stitch_flops]
if {$stitch_count < $stitch_chains} {
    error "stitch: only $stitch_count scan flops found"
}
puts "stitch: $stitch_count scan flops, [llength $stitch_gates] clock gates"

# Split the flops into vertical strips of equal count, one strip a chain
set stitch_flops [lsort -integer -index 1 $stitch_flops]
set strips {}
for {set chain 0} {$chain < $stitch_chains} {incr chain} {
    set first [expr {($chain * $stitch_count) / $stitch_chains}]
    set last [expr {(($chain + 1) * $stitch_count) / $stitch_chains - 1}]
    lappend strips [lrange $stitch_flops $first $last]
}

# Order each strip up its west half and down its east half, in bands, so both ends face the south pins
proc stitch_order {strip band} {
    set half [expr {[llength $strip] / 2}]
    set sides [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]]
    set order {}
    foreach side $sides direction {up down} {
        set rows [dict create]
        foreach flop $side { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set forward 1
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {!$forward} { set row [lreverse $row] }
            lappend order {*}$row
            set forward [expr {!$forward}]
        }
    }

    # Shift falling-edge flops first, so that every flop moves its bit once a cycle
    set falling [lsearch -all -inline -index 3 $order 1]
    set rising [lsearch -all -inline -index 3 $order 0]
    return [lmap flop [concat $falling $rising] { lindex $flop 0 }]
}

# Pair strips with chain ports from west to east
proc stitch_port_x {name} {
    set bterm [$::stitch_block findBTerm $name]
    if {$bterm eq "NULL"} { error "stitch: no port $name" }
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set chain 0} {$chain < $stitch_chains} {incr chain} {
    lappend ports [list $chain [expr {([stitch_port_x scan_in\[$chain\]] + [stitch_port_x scan_out\[$chain\]]) / 2}]]
}
set ports [lsort -integer -index 1 $ports]

# Find or make the net on an output pin
proc stitch_output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::stitch_block "[[$iterm getInst] getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# First signal pin of an instance in one direction
proc stitch_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    error "stitch: [$inst getName] has no such pin"
}

# Remove a tie cell once none of its outputs reaches a load
proc stitch_drop_tie {inst} {
    if {![string match TIE* [[$inst getMaster] getName]]} return
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]]} return
        foreach other [$net getITerms] { if {[$other isInputSignal]} return }
    }
    odb::dbInst_destroy $inst
}

# Centre of an instance
proc stitch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffer cell of the flops' own threshold flavor
set stitch_flavor [lindex [split [[[lindex $stitch_flops 0 0] getMaster] getName] _] end]
set stitch_buffer [$stitch_db findMaster BUFx2_ASAP7_75t_$stitch_flavor]
set stitch_tree_buffer [$stitch_db findMaster BUFx4f_ASAP7_75t_$stitch_flavor]
if {$stitch_buffer eq "NULL" || $stitch_tree_buffer eq "NULL"} {
    error "stitch: no buffer cells of flavor $stitch_flavor"
}

set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
puts $stream "# Scan chains written by flow/scan_stitch.tcl, each from scan_in to scan_out."
puts $stream "# Every flop passes QN to the next SI, so a bit is inverted once for each flop it passes."

foreach strip $strips entry $ports {
    lassign $entry chain
    set order [stitch_order $strip $stitch_band]

    # Feed the first flop from scan_in, through its input buffer where one exists
    set port [$stitch_block findBTerm scan_in\[$chain\]]
    set source [$port getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $stitch_block scan_in\[$chain\]]
        $port connect $source
    }
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set source [stitch_output_net [stitch_pin [$iterm getInst] 1]]
            break
        }
    }

    # Link each flop's QN to the next SI
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [stitch_output_net [$inst findITerm QN]]
    }

    # Drive scan_out from the last flop instead of the tie-off, keeping a port buffer
    set port [$stitch_block findBTerm scan_out\[$chain\]]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $stitch_block scan_out\[$chain\]]
        $port connect $port_net
    }
    set driver {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [stitch_pin $driver 0]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $source
        if {$tie_net ne "NULL"} {
            foreach iterm [$tie_net getITerms] { stitch_drop_tie [$iterm getInst] }
        }
    } else {
        if {$driver ne ""} {
            [stitch_pin $driver 1] disconnect
            stitch_drop_tie $driver
        }
        set buffer [odb::dbInst_create $stitch_block $stitch_buffer scan_out_buffer_$chain]
        $buffer setLocation {*}[stitch_centre [lindex $order end]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $port_net
    }

    # Record the chain
    puts $stream "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order {
        puts $stream "  [$inst getName]"
    }
    puts "stitch: chain $chain has [llength $order] flops"
}
close $stream

# Gather every scan flop's and clock gate's test input, to hang them on one tree from scan_en
set scan_en_net [[$stitch_block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$scan_en_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set scan_en_net [stitch_output_net [stitch_pin [[lindex $port_loads 0] getInst] 1]]
}
set loads {}
foreach flop $stitch_flops { lappend loads [[lindex $flop 0] findITerm SE] }
foreach gate $stitch_gates { lappend loads [$gate findITerm SE] }
foreach iterm $loads {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $scan_en_net && ![string match scan_en_tree_* [$net getName]]} {
        error "stitch: [[$iterm getInst] getName] SE is on [$net getName], not scan_en"
    }
    $iterm disconnect
    $iterm connect $scan_en_net
}

# Build the scan_en buffer tree by location, level by level from the loads up
set level 0
while {[llength $loads] > $stitch_fanout} {
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
        set groups [lassign $groups group]
        if {[llength $group] <= $stitch_fanout} {
            lappend done $group
            continue
        }
        set xs [lmap iterm $group { lindex [stitch_centre [$iterm getInst]] 0 }]
        set ys [lmap iterm $group { lindex [stitch_centre [$iterm getInst]] 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index 1 [lmap iterm $group { list $iterm [lindex [stitch_centre [$iterm getInst]] [expr {$axis - 1}]] }]]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }]
        lappend groups [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]
    }
    set next {}
    set index 0
    foreach group $done {
        set buffer [odb::dbInst_create $stitch_block $stitch_tree_buffer scan_en_buffer_${level}_$index]
        set net [odb::dbNet_create $stitch_block scan_en_tree_${level}_$index]
        set xs [lmap iterm $group { lindex [stitch_centre [$iterm getInst]] 0 }]
        set ys [lmap iterm $group { lindex [stitch_centre [$iterm getInst]] 1 }]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_en_net
        lappend next [$buffer findITerm A]
        incr index
    }
    puts "stitch: scan_en tree level $level has $index buffers"
    set loads $next
    incr level
}
global_connect
puts "stitch: chains in $chain_file"
