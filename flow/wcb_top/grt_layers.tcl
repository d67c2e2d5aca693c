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
# The repair after the first route runs on a fresh route of the whole top, not
# in the router's incremental mode: with no overflow left by the first route,
# the incremental router stopped repair_timing with GRT-0229 (a vertical edge's
# usage read 65535 against a limit of 3400, a count run below zero; top-grt-19).
# Repaired afresh, top-grt-18 read -3.4 ps setup and -2.8 ps hold, and its
# detailed route converged to no violation.
set grt_repair_incremental 0
