# The tree is built with low-threshold buffers on M5 (clock wires on M5 are
# set with the kit's layer values). Sinks cluster by 20 so that a leaf of
# flops can also take a macro's two 25 fF clock pins.
set_routing_layers -clock $clock_layers
set cts_arguments [list \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -max_skew $clock_skew_limit]

# Way 0 of a bank reads and writes one word in the same cycle and needs the old
# entry, so its two clock pins share one gate and one leaf
set shared_clock_macros {way\D*0}
