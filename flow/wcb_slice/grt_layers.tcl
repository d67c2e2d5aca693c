# Global-route track reserve of the partition (sourced by flow/grt.tcl)
# The lower layers keep part of their tracks for pin access and detailed
# routing. The partition routes vertically twice as much as horizontally and
# has only M3 and M5 for it. With a quarter held back on M2 and M3 and a tenth
# above, M3 took 66% and its spacing and M2 end-of-line rules held the detailed
# router for hours, so here M3 keeps 35% and M2 40%, and M4 to M6 nearly
# nothing. Global route then moves a sixth of the M3 demand to M5.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.05
