# SRAM placement

set macro_master fakeram_256x128
set macro_width 16.72
set macro_height 84.0

# West strip for the input port registers and the configuration decoder, east strip for the
# output port registers. Each loses the rows of the macro halo beside it.
set west_strip 8.0
set east_strip 8.0

# Find the line-buffer macros and their stage and buffer indexes; names keep the netlist's
# escapes before brackets
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    if {![regexp {gen_stage\\?\[(\d+)\\?\]\..*gen_buffer\\?\[(\d+)\\?\]\.} $name -> stage buffer]} {
        error "macro $name belongs to no stage line buffer"
    }
    dict set macros $stage $buffer $name
}
set stage_count [dict size $macros]
foreach stage [dict keys $macros] {
    if {[dict size [dict get $macros $stage]] != 4} {
        error "stage $stage has [dict size [dict get $macros $stage]] line-buffer macros, not 4"
    }
}
puts "Found [expr {4 * $stage_count}] $macro_master macros in $stage_count stages"

# Place one macro; MY puts the pins on the east edge
proc place_line_buffer {name x y orientation} {
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
}

# Leave a gap between the two macros of a column: the lowest pin of the upper macro lies
# 48 nm above its edge, too near the lower macro's obstruction for an M4 wire
set stack_gap 0.96

# Stages but the last stand in the full-height part, each between a west column (MY) of
# buffers 0 and 1 and an east column (R0) of buffers 3 and 2, buffer 0 and 3 at the bottom
# next to the south band. Columns of neighbouring stages stand back to back.
set full_stages [expr {$stage_count - 1}]
set channel [expr {($notch_x - $west_strip - 2 * $full_stages * $macro_width) / $full_stages}]
set top_y [expr {$die_height - $macro_height}]
set bottom_y [expr {$die_height - 2 * $macro_height - $stack_gap}]
if {$bottom_y < 0} {
    error "the outline is lower than two macros"
}
for {set stage 0} {$stage < $full_stages} {incr stage} {
    set west_x [expr {$west_strip + $stage * (2 * $macro_width + $channel)}]
    set east_x [expr {$west_x + $macro_width + $channel}]
    place_line_buffer [dict get $macros $stage 0] $west_x $bottom_y MY
    place_line_buffer [dict get $macros $stage 1] $west_x $top_y MY
    place_line_buffer [dict get $macros $stage 2] $east_x $top_y R0
    place_line_buffer [dict get $macros $stage 3] $east_x $bottom_y R0
}

# The last stage stands below the notch as two single-high sandwiches, buffers 0 and 1
# around the first channel and buffers 2 and 3 around the second, flush with the notch
set stage $full_stages
set east_channel [expr {($die_width - $notch_x - 4 * $macro_width - $east_strip) / 2}]
set sandwich_y [expr {$notch_y - $macro_height}]
if {$sandwich_y < 0} {
    error "the part below the notch is lower than a macro"
}
for {set pair 0} {$pair < 2} {incr pair} {
    set west_x [expr {$notch_x + $pair * (2 * $macro_width + $east_channel)}]
    set east_x [expr {$west_x + $macro_width + $east_channel}]
    place_line_buffer [dict get $macros $stage [expr {2 * $pair}]] $west_x $sandwich_y MY
    place_line_buffer [dict get $macros $stage [expr {2 * $pair + 1}]] $east_x $sandwich_y R0
}

puts [format "Stage channels %.2f um (full height) and %.2f um (below the notch)" $channel $east_channel]
if {$channel < 20.0 || $east_channel < 20.0} {
    error "a stage channel is narrower than 20 um"
}
