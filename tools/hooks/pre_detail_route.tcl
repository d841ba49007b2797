# Routability before detailed routing

# Stop unless the router finds room for every net on the real tracks
if {![check_routability -report_file $reports/5_route_routability.rpt]} {
    error "5_route: the global routes do not fit the tracks; read 5_route_routability.rpt"
}
puts "5_route: the router finds room for every net"
