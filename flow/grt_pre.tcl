# Global-route capacity, read by the stage that makes the router's guides

# The first layout routed globally without overflow at the platform's flat
# adjustment of 0.25, but detailed routing then met 40,931 violations in its
# first pass, mostly M2 end-of-line spacing around the cells' pins, and took
# over three hours. M2 carries the pin access of every cell, so global
# routing is given less of it, and a little less of M3, which takes the
# vias up from M2; the upper layers keep the platform's figure.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
