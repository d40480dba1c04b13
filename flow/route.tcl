# Detailed routing and fill
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
read_db $out/7_grt.odb
set max_layer $::env(MAX_LAYER)

# route on the global route's guides
set_routing_layers -signal M2-$max_layer
detailed_route -output_drc $out/8_route_drc.rpt -output_maze $out/8_route_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/8_route_antennas.rpt

# Fill every empty site with plain fill cells, which have no metal beyond the
# rails, since decap cells added after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $out/8_route.odb
