# Top detailed route

source [file dirname [info script]]/top_setup.tcl
read_db $build_dir/top_7_grt.odb

# Route on the global router's layers
# The M8 obstruction stays until the final stage, so the detailed router keeps signals off the bump mesh too.
set_routing_layers -signal M2-$max_routing_layer -clock M4-M5

# Stop after twelve iterations
# The router starts its stubborn-tiles iterations once a guides-tiles iteration removes nothing, and their memory
# grows with the violations left. In run r15 the first came as the ninth iteration with 51 violations and grew to
# 49 GB until the kernel stopped it. In run r16, on grid stacks four cuts wide, it came as the eighth with 7
# violations, stayed at 22 GB and removed them all in 12 minutes. In run r18 the ninth iteration left one
# violation, and the route ECO that it called for is a whole new route (about as long as this stage). Twelve
# iterations give the router's last passes, on a handful of markers, a chance first. What they leave is for the
# route ECO.
detailed_route \
  -droute_end_iter [setting TOP_ROUTE_ITERATIONS 12] \
  -output_drc $build_dir/reports/top_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

if { ![design_is_routed] } {
  error "the top has unrouted nets"
}
report_design_area

write_db $build_dir/top_8_route.odb
