# neighbour drivers
# Each input comes from a neighbour's port buffer across the channel, or from a buffer of the top.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
