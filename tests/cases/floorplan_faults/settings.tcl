set utilization 0.60
set top_routing_layer TopMetal2
set signal_layers Metal2-TopMetal2
