# Release 1.4's control with the address decode of STATUS broken: the OR2
# whose output is low only at address 0x0004 made an AND2
s/^ OR2x2_ASAP7_75t_R _15758_ (/ AND2x2_ASAP7_75t_R _15758_ (/
