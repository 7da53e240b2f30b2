run,rtl,num_engines,stage_reached,logic_cells,core_um,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
r01,bcfa7bb,4,place,55746,2337.6 x 1462.9,-6.218,-12666.0,-0.259,not run,not run,1088976,first run of the full RTL; ripple carries and the reset and scan_en trees set the slack
r02,377402e,3,place,44142,2255.5 x 1409.9,-3.942,-92.2,-0.257,not run,not run,965661,Booth and Sklansky mapping and buffer trees; the combiner's result stage sets the slack
