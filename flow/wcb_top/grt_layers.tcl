# Global-route track reserve of the top (sourced by flow/grt.tcl)
# The lower layers keep a quarter of their tracks for pin access and detailed
# routing. M4 and up carry few pins, so those keep a tenth.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.10
# Holding back more of M2 (40%), M3 (30%) and M4 (25%), to move the band's
# horizontal wires from M2 and M4, where most of the detailed router's
# violations lie, up to M6, left 13 gcells of overflow in the first route and
# 11% more wire (1,212,401 against 1,089,377 um; top-grt-18b): the band has no
# horizontal track to spare, and these reserves stay.
