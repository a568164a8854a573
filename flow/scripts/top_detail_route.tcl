# Top detailed route

source [file dirname [info script]]/top_setup.tcl
read_db $build_dir/top_7_grt.odb

# Route on the global router's layers
# The M8 obstruction stays until the final stage, so the detailed router keeps signals off the bump mesh too.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Stop after the guides iterations
# In run r13 the violations fell from 25,329 to 40 in nine iterations (2 h 28 min on 8 threads), and the first
# stubborn-tiles iteration then grew to 40 GB in 13 minutes and had removed none. The rest are left for an ECO.
detailed_route \
  -droute_end_iter [setting TOP_ROUTE_ITERATIONS 9] \
  -output_drc $build_dir/reports/top_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

if { ![design_is_routed] } {
  error "the top has unrouted nets"
}
report_design_area

write_db $build_dir/top_8_route.odb
