#!/usr/bin/env tclsh
# Test of the route_overflow hook's rules on recorded statements of the router
#
# The files in route_overflow/ are excerpts of laypnr's console and its congestion reports:
# full_22 and incremental_12 from the grade's route stage of run r12-v6 (22 edges after
# global routing, 12 after the repair), full_0 and incremental_0 from a global route of the
# same placement with the layers derated by 0.10 instead of 0.25, which ended without
# overflow, and full_18 from the first grid revision (18 edges in 17 report entries). Each good case must give its count; each planted bad case (a Total row or
# closing line taken out, a report missing or from another route, an empty capture) must
# stop with an error. The test exits 1 on the first case that goes the other way.
#
#   tclsh tools/tests/route_overflow_test.tcl

set here [file dirname [file normalize [info script]]]
source [file join $here .. hooks route_overflow.tcl]
set data [file join $here route_overflow]
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] route_overflow_test.[pid]]
file mkdir $scratch

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set failures 0
proc expect_count {name text report mode want} {
    if {[catch {route_overflow_read $text $report $mode} got]} {
        puts "FAIL $name: stopped ($got), $want expected"
        incr ::failures
    } elseif {$got != $want} {
        puts "FAIL $name: $got edges, $want expected"
        incr ::failures
    } else {
        puts "ok   $name: $got edges"
    }
}
proc expect_stop {name text report mode} {
    if {[catch {route_overflow_read $text $report $mode} got]} {
        puts "ok   $name: stopped ($got)"
    } else {
        puts "FAIL $name: read as $got edges, a stop expected"
        incr ::failures
    }
}

set full_22 [slurp $data/full_22.log]
set incremental_12 [slurp $data/incremental_12.log]
set full_0 [slurp $data/full_0.log]
set incremental_0 [slurp $data/incremental_0.log]
set missing $scratch/missing.rpt
set empty_report $scratch/empty.rpt
close [open $empty_report w]

# Good cases
expect_count "full route, 22 edges" $full_22 $data/full_22.rpt full 22
expect_count "incremental route, 12 edges" $incremental_12 $data/incremental_12.rpt incremental 12
expect_count "full route, no overflow, no report" $full_0 $missing full 0
expect_count "incremental route, no overflow, no report" $incremental_0 $missing incremental 0
expect_count "full route, no overflow, empty report" $full_0 $empty_report full 0
expect_count "full route, 18 edges in 17 report entries" [slurp $data/full_18.log] $data/full_18.rpt full 18

# Planted bad cases
regsub {\nTotal [^\n]*\n} $full_22 "\n" no_total
expect_stop "full route without its Total row" $no_total $data/full_22.rpt full
regsub {\nTotal [^\n]*\n} $full_0 "\n" no_total_0
expect_stop "full route without overflow and without its Total row" $no_total_0 $missing full
regsub {\[INFO GRT-0096\][^\n]*\n} $full_0 "" no_table
expect_stop "full route without its congestion table" $no_table $missing full
regsub {\[INFO LPN-0001\] global_route[^\n]*\n?} $incremental_0 "" no_close
expect_stop "incremental capture without the closing line" $no_close $missing incremental
expect_stop "empty capture" "" $missing incremental
expect_stop "full route, report missing" $full_22 $missing full
expect_stop "incremental route, report missing" $incremental_12 $missing incremental
expect_stop "incremental route, report of another route" $incremental_12 $data/full_22.rpt incremental
expect_stop "full route without overflow, stale report" $full_0 $data/incremental_12.rpt full
regsub {GRT-9010\] 22 gcell edges exceed the adjusted capacity by 22} $full_22 {GRT-9010] 22 gcell edges exceed the adjusted capacity by 21} off_by_one
expect_stop "full route, GRT-9010 and Total row disagree" $off_by_one $data/full_22.rpt full
regsub {GRT-9010\] 12 gcell edges exceed} $incremental_12 {GRT-9010] twelve gcell edges exceed} unreadable
expect_stop "incremental route, GRT-9010 unreadable" $unreadable $data/incremental_12.rpt incremental
expect_stop "unknown mode" $full_22 $data/full_22.rpt partial
set planted $scratch/no_count.rpt
set channel [open $planted w]
puts -nonewline $channel [regsub {comment: capacity:15 usage:14 congestion:1} [slurp $data/incremental_12.rpt] {comment: capacity:15 usage:14}]
close $channel
expect_stop "incremental route, a report entry without its count" $incremental_12 $planted incremental

file delete -force $scratch
if {$failures} {
    puts "route_overflow_test: $failures cases failed"
    exit 1
}
puts "route_overflow_test: all cases passed"
