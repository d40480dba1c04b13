# Detailed routing and fill
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
read_db $out/7_grt.odb
set max_layer $::env(MAX_LAYER)

# Route on the global route's guides. Five rounds clear all but a handful of
# markers, and later rounds spent over ten minutes each on two of them.
set_routing_layers -signal M2-$max_layer
detailed_route -output_drc $out/8_route_drc.rpt -output_maze $out/8_route_maze.log \
  -droute_end_iter 5 -verbose 1
check_antennas -report_file $out/8_route_antennas.rpt
write_db $out/8_route_unfilled.odb

# Fill every empty site with plain fill cells, which have no metal beyond the
# rails, since decap cells added after routing can break spacing to wires. The
# filler takes the threshold flavour of its neighbours, so each flavour's
# fill is offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $out/8_route.odb
