# Global-route capacity kept back on each layer for the detailed router
# The horizontal layers carry most of the demand (the compaction network
# gathers bytes along the width), so they keep back less than the vertical
# ones. Ten rounds on the placed block left an overflow of 217 with 0.15 and
# 0.25, against 1,626 with 0.25 on every layer.
set_global_routing_layer_adjustment M2-M7 0.25
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.15
}
