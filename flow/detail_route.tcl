source flow/common.tcl

read_db $build_dir/5_2_grt.odb

# DETAILED ROUTE
set_routing_layers -signal M2-$top_layer -clock $clock_layers
detailed_route \
  -output_drc $report_dir/5_3_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# ANTENNAS
# The ASAP7 LEFs carry no antenna areas, so this check finds nothing to judge. It is kept so that
# a library with antenna data is checked here.
check_antennas -report_file $report_dir/antenna.rpt

write_db $build_dir/5_3_route.odb
