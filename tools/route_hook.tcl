# the clk_dsp trunk runs on TopMetal1 as planned; the clock nets' layer range alone let the router lay
# it on Metal4 and Metal5, which cost about 0.2 ns of insertion at the slow corner
set_net_routing -layers TopMetal1 [get_nets {clk_dsp clk_dsp_trunk_*}]

# the regional spines run on Metal5 east-west and TopMetal1 north-south, over the bands and strips
set_net_routing -layers Metal5-TopMetal1 [get_nets clk_dsp_spine_*]
