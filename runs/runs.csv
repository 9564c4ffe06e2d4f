run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,notes
first_floorplan,synthesis,,,,,,22018,"N = 6, 157675 cells, 30137 flops, LVT only"
first_floorplan,global placement,-52.326,-629413,-0.012,,,22188,"first floorplan, core 299.16 x 229.50 um, legal, unbuffered"
first_floorplan,repair_design,-1.590,-12966,,,,,"first floorplan, 13878 buffers; worst path core_rst fan-out"
first_floorplan,global placement,-49.121,-629642,0.005,,,,"second floorplan, core 297.00 x 227.88 um, bands 0.42 to 0.51"
first_floorplan,repair_design,-1.270,-9929,,,,,"second floorplan, 13751 buffers; worst path crossbar E1 to E2"
first_floorplan,repair_timing,-0.988,-7212,,,,,"100 passes then last gasp, stopped after 40 min; crossbar E1 to E2"
ci_n4,global placement,-34.923,-304913,0.005,,,16116,"N = 4, 116221 cells, commit 71331c8; unbuffered, before repair; bands at 0.38 to 0.50"
four_channel_placement,synthesis,,,,,,16112,"N = 4, 117996 cells, 21705 flops, LVT only"
four_channel_placement,global placement,-34.261,-313250,0.005,,,16311,"core 266.76 x 204.12 um, legal, unbuffered, bands 0.38 to 0.51"
four_channel_placement,placement,-0.715,-2493,0.005,,,18125,"repair_design and 100 passes of repair_timing; SLVT 1.0%; crossbar queue update worst"
