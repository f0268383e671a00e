# global routing layers for floorplan_part_fastroute.mk: signals reach M7, which the partition may not use
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
