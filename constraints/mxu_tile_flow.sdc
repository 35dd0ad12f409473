source constraints/mxu_tile_func.sdc

# scan enable
# The flow times the shift paths too, so that they get hold repair, and takes back the functional
# mode's hold on scan_en.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, under the shift clock of 10 ns, so its paths get
# nine functional periods. The shift mode's own constraints time the shift paths at that period.
set_multicycle_path 9 -setup -from [get_ports scan_en]
set_multicycle_path 8 -hold -from [get_ports scan_en]
