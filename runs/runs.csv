run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,notes
first_floorplan,synthesis,,,,,,22018,"157675 cells, 30137 flops, N = 6, LVT only"
first_floorplan,global placement,-52.326,-629413,-0.012,,,22188,"legal, unbuffered; core 299.16 x 229.50 um; bands at 0.46 to 0.47"
first_floorplan,repair_design,-1.590,-12966,,,,,"13878 buffers; worst path core_rst fan-out into channel fetch"
