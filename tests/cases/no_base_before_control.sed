# Bad case for the window before control's base, applied to
# rtl/wfec_ingress.v: the top keeps no base of its own, so every packet is
# inside until control's base reaches the slot map
s/\(wire  *view_valid *= *\)base_valid || own_valid;/\1base_valid;/
s/\(wire  *header_inside *= *\)view_valid ? inside_view : (!first_good || inside_first);/\1view_valid ? inside_view : 1'b1;/
