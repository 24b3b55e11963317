# mctf detailed routing
source flow/load.tcl

# Read the database alone
# The router peaks at about 18 GB here (18.1 GB, and 18.4 GB in the ECO routes, in the
# clean build of de214b9), so the session loads no Liberty and no timing data.
read_db $build_dir/groute.odb

# Route in detail
# The router stops after its twelfth pass. On the first layout each of the first three
# passes took close to an hour on eight threads, and passes with a few hundred markers
# or less took minutes, so that a full run of 64 passes is not needed. Markers left are
# reported in route_drc.rpt.
set route_passes 12
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_thread_count $thread_count
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_passes \
  -drc_report_iter_step 1 -verbose 1

# Check antennas
# The kit's technology LEF defines no antenna rules, so this reports no net.
check_antennas

save_stage route
