# Stencil array synthesis

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set libs $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# Read the slow corner, LVT cells first since the first library sets the units
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}

# RVT libraries hold the clock gate that the RTL instantiates and the ports' driving cell
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $libs/fakeram_256x128.lib

# Bar cells that block routing, flops without a scan twin and all RVT cells
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
    *_ASAP7_75t_R
}

# Read the RTL in the order of the file list, whose paths count from the repository root
proc read_file_list {list_file} {
    set sources {}
    set includes {}
    set channel [open $list_file]
    foreach line [split [read $channel] "\n"] {
        regsub {//.*$} $line {} line
        regsub {#.*$} $line {} line
        foreach word $line {
            if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
                lappend includes $folder
            } elseif {[string match {[-+]*} $word]} {
                error "file list $list_file: option $word is not understood"
            } else {
                lappend sources $word
            }
        }
    }
    close $channel
    return [list $sources $includes]
}

lassign [read_file_list $::env(RTL_LIST)] sources includes
foreach folder $includes {
    read_rtl -include $folder
}
read_rtl -top $design {*}$sources

# Keep every register as written, in its own polarity, for the checks that pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave scan_en free, as the layout steps do
set ::scan_en_free 1
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the instantiated clock gates whatever their enables
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {u_clock_gate[./][^./]+$} [get_full_name $cell]]} {
        lappend clock_gates $cell
    }
}
if {![llength $clock_gates]} {
    error "no clock gate cell found under u_clock_gate"
}
set_dont_touch $clock_gates

# Take SYNTH_EFFORT where a release sets it; releases 1.0 to 1.4 run at the default effort
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
file mkdir $results/1_synth_stages
synthesize {*}$effort -stages $results/1_synth_stages

# Write the netlist and the register record
write_netlist -flat -paths $results/1_synth.v
write_register_record -flat $reports/1_synth_registers.tsv

# Report results, estimate and cells
report_results > $reports/1_synth_results.rpt
report_estimate -path_count 4 > $reports/1_synth_estimate.rpt
report_cell_usage > $reports/1_synth_cells.rpt
report_check_types > $reports/1_synth_limits.rpt

# Count cells and area by unit instance from the flat netlist. Registers, clock gates and
# macros carry their unit in their names, and every other cell counts with the unit of the
# nearest named cell that it drives.
proc unit_of {name} {
    if {[regexp {^(gen_stage\[\d+\]\.u_filter_stage)\.u_([a-z_]+)\.} $name -> stage unit]} {
        return [list $stage.u_$unit $unit]
    }
    if {[regexp {^(gen_stage\[\d+\]\.u_filter_stage)\.} $name -> stage]} {
        return [list $stage filter_stage]
    }
    if {[regexp {^u_(input|output)\d+\.} $name -> kind]} {
        return [list [lindex [split $name .] 0] stream_$kind]
    }
    if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
        return [list u_$unit $unit]
    }
    return [list top stencil_array]
}

proc is_output {cell pin} {
    global directions
    if {![info exists directions($cell/$pin)]} {
        set lib_pins [get_lib_pins */$cell/$pin]
        if {[llength $lib_pins] != 1} {
            error "no single library pin $cell/$pin"
        }
        set directions($cell/$pin) [get_property $lib_pins direction]
    }
    expr {$directions($cell/$pin) eq "output"}
}

proc read_netlist_cells {netlist} {
    global cell_type cell_inputs net_driver
    set channel [open $netlist]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^  ([A-Za-z0-9_]+) \\?(\S+)\s+\($} $line -> type name]} {
            set cell_type($name) $type
            set cell_inputs($name) {}
        } elseif {$name ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin connection]} {
            set nets {}
            if {[regexp {^\{(.*)\}$} [string trim $connection] -> bits]} {
                set pin "$pin\\\[0\\\]"
                foreach bit [split $bits ,] {
                    lappend nets [string trim $bit]
                }
            } else {
                lappend nets [string trim $connection]
            }
            if {[is_output $cell_type($name) $pin]} {
                foreach net $nets {
                    set net_driver($net) $name
                }
            } else {
                lappend cell_inputs($name) {*}$nets
            }
        } elseif {$line eq "  );"} {
            set name ""
        }
    }
    close $channel
}

proc add {name value} {
    upvar counts counts
    if {![dict exists $counts $name]} { dict set counts $name 0 }
    dict set counts $name [expr {[dict get $counts $name] + $value}]
}

proc count_units {netlist} {
    global cell_type cell_inputs net_driver
    read_netlist_cells $netlist

    # Seed the named cells, then hand each unit back through the cells that drive it
    set queue {}
    foreach name [array names cell_type] {
        if {![string match _* $name]} {
            set unit($name) [unit_of $name]
            lappend queue $name
        }
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set name [lindex $queue $index]
        foreach net $cell_inputs($name) {
            if {![info exists net_driver($net)]} continue
            set driver $net_driver($net)
            if {![info exists unit($driver)]} {
                set unit($driver) $unit($name)
                lappend queue $driver
            }
        }
    }

    set counts {}
    foreach name [array names cell_type] {
        set place [expr {[info exists unit($name)] ? $unit($name) : [list ports stencil_array]}]
        lassign $place instance unit_name
        dict set counts unit,$instance $unit_name
        set type $cell_type($name)
        foreach key [list $instance $unit_name total] {
            if {[string match fakeram* $type]} {
                add $key,macros 1
            } else {
                add $key,cells 1
                add $key,area [get_property [get_lib_cells */$type] area]
            }
        }
    }
    return $counts
}

proc figures {counts key} {
    lmap field {cells macros area} {
        expr {[dict exists $counts $key,$field] ? [dict get $counts $key,$field] : 0}
    }
}

set counts [count_units $results/1_synth.v]
set instances [lsort [lmap key [dict keys $counts unit,*] { string range $key 5 end }]]
set units [lsort -unique [lmap instance $instances { dict get $counts unit,$instance }]]
set line "%-46s %-14s %8d %7d %11.1f"
set report [open $reports/1_synth_units.rpt w]
puts $report "Registers, clock gates and macros count by name; other cells count with the nearest named cell that they drive."
puts $report ""
puts $report [format "%-46s %-14s %8s %7s %11s" instance unit cells macros "area (um2)"]
foreach instance $instances {
    puts $report [format $line $instance [dict get $counts unit,$instance] {*}[figures $counts $instance]]
}
puts $report ""
puts $report [format "%-46s %-14s %8s %7s %11s" "sum over instances" unit cells macros "area (um2)"]
foreach unit $units {
    puts $report [format $line "" $unit {*}[figures $counts $unit]]
}
puts $report [format $line total "" {*}[figures $counts total]]
close $report
lassign [figures $counts total] cells macros area
puts [format "Synthesized %d standard cells of %.1f um2 and %d macros" $cells $area $macros]
