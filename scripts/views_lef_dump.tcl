# Abstract read-back

source $::env(FLOW_DIR)/settings.tcl

# Read the abstract on the kit's technology
read_lef $tech_lef
read_lef $::env(CHECK_LEF)

# Find the block among the masters
set master ""
foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
        if {[$candidate getName] eq $design} { set master $candidate }
    }
}
if {$master eq ""} {
    error "check: $::env(CHECK_LEF) holds no macro $design"
}

# Write every pin shape and blockage in microns
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.4f [expr {double($value) / $dbu}] }
}
proc layer_of {box} {
    set layer [$box getTechLayer]
    expr {$layer eq "NULL" || $layer eq "" ? "via" : [$layer getName]}
}
set out [open $::env(CHECK_OUT) w]
puts $out [format "macro %s %s %.4f %.4f" [$master getName] [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $out "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [layer_of $box] [microns $box]"
        }
    }
}
foreach box [$master getObstructions] {
    puts $out "obs [layer_of $box] [microns $box]"
}
close $out
puts "check: [llength [$master getMTerms]] pins of $design written to $::env(CHECK_OUT)"
