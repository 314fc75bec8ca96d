# laypnr: keeps the listed nets on the layer range in global and detailed routing
set_net_routing -layers $::clock_layers [get_nets [lmap net $::trunk_nets {$net getName}]]
