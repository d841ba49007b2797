# Scan flop replacement

# Pair every flop with its scan twin
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_en_net [[$scan_block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_replace: port scan_en drives no net"
}
set scan_swapped [dict create]
set scan_missing [dict create]

foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || (![$master isSequential] && ![string match DFF* $name])} continue
    if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
        if {[string match SDF* $name]} continue
        if {[string match {D[HL]Lx*} $name] || [string match ICG* $name]} continue
        dict incr scan_missing $name
        continue
    }
    set twin_name SDF${edge}x${drive}_$suffix
    set twin [$scan_db findMaster $twin_name]
    if {$twin eq "NULL"} {
        dict incr scan_missing $name
        continue
    }

    # Rebuild the flop on its twin under the same name, since odb swaps only masters with the same pins
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $scan_block $twin $inst_name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }

    # Hold the shift enable on scan_en
    [$scan_flop findITerm SE] connect $scan_en_net
    dict incr scan_swapped "$name -> $twin_name"
}

# Tie the new flops to the supplies
global_connect

# Report the swap
dict for {pair count} $scan_swapped {
    puts "scan_replace: $count $pair"
}
if {[dict size $scan_missing]} {
    dict for {name count} $scan_missing {
        puts "scan_replace: $count $name have no scan twin"
    }
    error "scan_replace: flops without a scan twin remain"
}
puts "scan_replace: [tcl::mathop::+ 0 {*}[dict values $scan_swapped]] flops now scan flops"
