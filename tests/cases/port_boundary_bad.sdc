# release 1.6's boundary: a BUFx4 on every input, the clocks included, and 4 fF on every output
source constraints/func.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
