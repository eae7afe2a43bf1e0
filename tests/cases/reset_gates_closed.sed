# Bad case for the reset simulation, applied to rtl/wfec_reset.v: the root
# clock gates are not held open during reset, so a partition whose gate
# starts closed never sees its reset
s/^  assign gate_open = .*;$/  assign gate_open = 5'b00000;/
