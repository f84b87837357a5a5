# The engines' clock pins are sinks with the latency of their views behind
# them, so the tree reaches them early and the top's own registers late, by
# the engines' internal latency. The clock of the register bus gets its own
# small tree in the spine.
set_routing_layers -clock $clock_layers
set cts_arguments [list \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -max_skew $clock_skew_limit]
