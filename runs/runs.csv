run,rtl,num_engines,stage_reached,logic_cells,core_um,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
r01,bcfa7bb,4,detail_place,55746,2337.6 x 1462.9,-6.869,-16988.3,-0.259,not run,not run,1080473,first run of the full RTL; ripple carries and the reset and scan_en trees set the slack
