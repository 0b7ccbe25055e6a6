# ----------------------------------------------------------------------------
# grt_pre.tcl : upper layer capacity for the global route
# ----------------------------------------------------------------------------

# M6 and M7 hold the clock nets and the nets that layer assignment moves up
# for their resistance, and no pin is reached there. Run f1d ended its 30
# extra passes with an overflow of 1,118, of which 1,004 on M6 and M7, at the
# platform's reduction of 0.25 on every layer. The detailed router may use
# every free track of those two layers, so they keep no reduction.
set_global_routing_layer_adjustment M6-M7 0.0
