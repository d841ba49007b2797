# Overflow of a global route, from the router's own statement
#
# laypnr states the overflow that a global route leaves: after a full route with -verbose, the
# congestion table of GRT-0096, whose Total row ends with the overflowing tracks, and, whenever
# a route (full or incremental) ends with overflow, GRT-9010 with the number of gcell edges
# over the adjusted capacity and their tracks. An incremental route that ends without
# overflow prints neither, and the congestion report file (-congestion_report_file) is written
# only when edges overflow: an entry for each gcell with its tracks over capacity, so that two
# overflowing edges of one gcell make one entry (18 edges and 18 tracks in 17 entries, one of
# them over by 2, in one grade route). The count is taken from the statement and checked
# against the report: a statement that cannot be read, a full route without its Total row, a
# missing report where edges overflow, or a report whose tracks differ from the statement's,
# or with more entries than stated edges, stops the stage. A capture that lacks the command's own closing line (LPN-0001)
# also stops it, so that an empty capture never reads as no overflow.
#
#   route_overflow_begin
#   global_route -verbose -congestion_report_file $file
#   set edges [route_overflow_end $file full]
#
# route_overflow_read holds the rules, so that tools/tests/route_overflow_test.tcl can run
# them on recorded statements without the router.

proc route_overflow_begin {} {
    utl::teeStringBegin
}

proc route_overflow_end {report_file mode} {
    set text [utl::teeStringEnd]
    return [route_overflow_read $text $report_file $mode]
}

# Edges that the route of a captured statement leaves over capacity; mode is full or incremental
proc route_overflow_read {text report_file mode} {
    if {$mode ni {full incremental}} {
        error "route_overflow: mode $mode is neither full nor incremental"
    }
    if {![regexp {\[INFO LPN-0001\] global_route: wall} $text]} {
        error "route_overflow: the capture holds no closing line of global_route; its overflow is unknown"
    }
    set edges 0
    set tracks 0
    set stated [regexp -all {\[INFO GRT-9010\]} $text]
    if {$stated} {
        set matches [regexp -all -inline {\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text]
        if {[llength $matches] != 3 * $stated} {
            error "route_overflow: a GRT-9010 line cannot be read"
        }
        lassign [lrange $matches end-2 end] line edges tracks
    }
    if {$mode eq "full"} {
        if {![regexp {GRT-0096\] Final congestion report:} $text]} {
            error "route_overflow: the full route printed no congestion table (GRT-0096)"
        }
        if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*\n} $text line max_h max_v total]} {
            error "route_overflow: the congestion table has no Total row that can be read"
        }
        if {($total > 0) != ($stated > 0) || ($stated && $tracks != $total)} {
            error "route_overflow: the Total row ($total tracks) and GRT-9010 ($edges edges, $tracks tracks) disagree"
        }
    }
    if {$edges > 0} {
        if {![file exists $report_file]} {
            error "route_overflow: $edges gcell edges overflow, and the congestion report $report_file is missing"
        }
    }
    if {[file exists $report_file]} {
        set channel [open $report_file]
        set report [read $channel]
        close $channel
        set entries [regexp -all {violation type:} $report]
        set counts [regexp -all -inline {comment: capacity:\d+ usage:\d+ congestion:(\d+)} $report]
        if {[llength $counts] != 2 * $entries} {
            error "route_overflow: an entry of the congestion report $report_file has no congestion count that can be read"
        }
        set over 0
        foreach {line count} $counts { incr over $count }
        if {$over != $tracks || $entries > $edges} {
            error "route_overflow: the congestion report $report_file holds $entries entries over by $over tracks,\
                the router states $edges overflowing edges over by $tracks tracks"
        }
    }
    return $edges
}
