# Lane settings that break the floorplan targets

set lane_utilization  0.70
set min_channel_width 20.0
set min_routing_layer M2
set max_routing_layer M7
set grid_top_layer    M7
