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

# The engines' output budgets count from each engine's mean register latency,
# which sits earlier than the latency of its view that the tree balances to.
# On T30 the link registers behind u_engine1's out_data needed the data up to
# 2.8 ps after the hold budget allowed (make port-budgets), with the top's own
# hold met. One buffer in front of each engine's clock pin moves the engines'
# reference that much later; their outputs into the top have over 170 ps of
# setup budget left.
set partition_clock_delay_cell BUFx4f_ASAP7_75t_L
set partition_clock_pins u_engine*/clk
