# the first two-input AND of the placed netlist becomes an OR on the same pins
0,/^ AND2x2_ASAP7_75t_/s/^ AND2x2_ASAP7_75t_/ OR2x2_ASAP7_75t_/
