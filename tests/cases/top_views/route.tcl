# Routing of the views test top

set_thread_count $::env(THREADS)

# Read the placement
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(BLOCK_LEF)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set work [file dirname $::env(OUT_DB)]

# Route on met1 to met4
# met5 carries the ring and the block's supply straps alone.
set_routing_layers -signal met1-met4 -clock met1-met4

# Route globally
puts "top_views: global route"
global_route -verbose

# Route in detail
puts "top_views: detailed route"
detailed_route -output_drc $work/route_drc.rpt -verbose 1

# Save the routes
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
