# Congestion of the placed top, from a global route of a copy
set routable [check_routability -report_file $build_dir/place_congestion.rpt]
