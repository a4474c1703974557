# Detailed routing and antenna repair
set checkpoint 6_grt.odb
source flow/load.tcl
source flow/routing.tcl

if {![grt::have_routes]} { error "6_grt.odb holds no global routes" }

# Routing
set route_args [list -output_drc $report_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each repair reroutes the nets that got diodes, which can break another net's ratio, so it runs until
# check_antennas is clean or three rounds have passed.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $report_dir/7_route_antennas.txt
global_connect

write_db $build_dir/7_route.odb

# Layout picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/7_route.png
