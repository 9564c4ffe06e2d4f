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
crossbar_timing,placement,-0.704,,,,,,"commit 3bbb345 plus the crossbar change, N = 4; worst crossbar slack +36.5 ps, worst paths in the channels"
core_reset_copies,placement,-0.721,-2796,,,,30767,"commit 3bbb345 plus one core_rst copy per unit; channel reset nets still buffered as chains"
scan_to_routing,placement,-1.397,-17508,0.011,,,32655,"commit 3bbb345 with scan flops and 16 chains of up to 1,527 flops; repair_design and repair_timing"
scan_to_routing,clock tree,-1.305,-17819,0.009,,,33747,"trunk on M4 to M7, wide rule on the upper three levels, repair at SS and FF"
scan_to_routing,global route,-1.992,-25766,-0.018,0,,33747,"1.58 m of wire, no antenna violations; detailed routing stopped at 20% of its first pass on memory (32.7 GB)"
placement_closure,placement,-0.187,-65.6,0.012,,,34751,"commit 858c1c6, 127423 cells, 32 chains; func-mode slack with estimated wires; flow figure -1.538 ns on scan_en"
placement_closure,placement,-0.145,-37.7,0.011,,,34752,"commit e34a0c0, scan_en eight periods in the flow; func-mode slack; flow figure -1.021 ns on scan_en into host_clk flops"
placement_closure,placement,0.007,0,0.011,,,34753,"commit 890ac2b, scan ports bounded from the ports in the flow; SLVT 0.3%; func mode also without failing endpoints"
routing_memory,clock tree,0.006,0,0.006,,,35905,"flow of commit 1be1c9d on the placement of run placement_closure; repair at SS and FF; 19 trunk nets on the wide rule"
routing_memory,global route,-0.135,-5.457,-0.029,0,,35905,"no repair at this stage; 1.74 m of wire, 1531714 vias, 1103 slew misses, no antenna violation"
routing_memory,global route,-0.027,-1.052,-0.010,0,,36047,"make global-route with the repair step of commit 3e5af2a: repair, then every net routed again; 308 slew misses"
routing_memory,detailed route,,,,,80311,,"first pass 73 min on 8 threads, router peak 46.2 GB; second pass stopped at 20% when it began paging"
routing_memory,detailed route,,,,,81428,,"second run, from make global-route of commit 3e5af2a: first pass 73 min, peak 45.6 GB; second pass at full speed with 14 GB of swap in use, ended with the session in that pass"
first_full_pass,placement,0.002,0,0.011,,,34741,"commit 75372ab flow on the frozen RTL, 8 threads; 142006 cells, SLVT 553 (0.4%)"
first_full_pass,clock tree,0.003,0,0.007,,,35871,"repair at SS and FF; 16 trunk nets on the double-width rule; core_clk mean latency 400.8 ps (SS)"
first_full_pass,global route,-0.041,-0.292,-0.005,0,,,"repair with the global routes' parasitics, then every net routed again; 1765560 um, 1550682 vias, 238 slew misses"
first_full_pass,detailed route,,,,,19129,,"make ROUTE_PASSES=2 (two passes: 82189 then 19129 violations, 39 and 37 min on 12 threads, peak 46.0 GB); no antenna violation"
first_full_pass,extracted,-0.138,,-0.009,,19129,,"flow's figure from rcx parasitics over SS and FF; the ECO did not run, since the route has violations"
clock_closure,clock tree,0.003,0,0.007,,,35871,"make cts at commit 75372ab; clock-pin slew at TT 194.0 ps on the SRAM pins; north port registers 79.4 and 73.6 ps from the core_clk mean at SS and FF; 7147 hold buffers"
clock_closure,clock tree,0.003,0,0.008,,,35859,"SRAM buffers, registers off upper tree nets, port register leaves hung again; slew at TT 26.9 ps; north 67.8 and 55.5 ps, south 62.1 and 39.8 ps; 6945 hold buffers"
clock_closure,clock tree,0.001,0,0.005,,,35818,"SRAM buffers and registers off upper tree nets; slew at TT 25.9 ps; north 56.0 and 43.8 ps, south 42.9 and 36.0 ps; 6372 hold buffers"
routing_fixes,routing check,,,,,17855,,"first full pass's route with the ECO stage's copy; sign-off markers from 90,680 (no minimum-area markers)"
routing_fixes,placement,-0.004,-0.032,0.012,,,34887,"commit 111e99d, 126,611 cells, routability-driven global placement, slew margin 20 ps; SLVT 1.2%"
routing_fixes,clock tree,0.001,0,0.008,,,36158,"north branches and SRAM targets; 8,826 hold buffers; estimated clock wires on M5"
routing_fixes,global route,-0.060,-0.298,-0.044,0,,,"layer reservations 0.55/0.45/0.3/0.2; 62 min; repaired to +0.4 ps setup and +10.0 ps hold (894 buffers), then -60.4 and -44.5 ps after every net was routed again"
routing_fixes,detailed route,,,,,9896,,"two passes in 51 min (59,471 after pass 0 in 20 min), router peak 47.4 GB on jemalloc; saved in route_partial.odb"
band_clock_tree,detailed route,,,,,794,,"resumed from two saved passes of the commit 111e99d route: incremental pass 8,484 (19.4 min), pass 2 9,023, pass 3 1,878, pass 4 794; stopped in pass 5 with DRT-1231"
band_clock_tree,clock tree,0.000,0,0.007,,,36229,"per-band trial on the placement of commit 111e99d, 3 threads; under global routes before repair: spread -31.9/+44.6 ps at SS, setup -127.5 ps, hold -19.4 ps; 10,406 hold buffers"
band_clock_tree,placement,0.005,0,0.012,,,34897,"commit 0ac133c, 126,618 cells; SLVT 1.2%"
band_clock_tree,clock tree,0.008,0,0.003,,,36270,"commit 0ac133c, per-band tree; core_clk mean 453.0 ps SS, 259.4 ps FF; 10,807 hold buffers; SRAMs within 15 ps of target"
band_clock_tree,global route,-0.002,-0.002,0.002,0,,,"commit 0ac133c; second repair on the final routes; 73 min beside a detailed route"
band_clock_tree,detailed route,,,,,75,,"one session with the project's schedule on the commit 111e99d global routes: 40 passes in 157.8 min plus 5.4 min pin access, peak 45.6 GB; all 75 left are Rect Only and shorts on double-width clock trunk nets"
band_clock_tree,clock tree,0.008,0,0.003,,,36270,"commit 0603fbd, trunk rule with double spacing only; same figures as with double width"
full_route,global route,-0.001,-0.001,-0.004,0,,,"commit 0778b7c (spacing-only trunk rule), 8 threads alone, 60 min; 1,849,480 um"
full_route,detailed route,,,,,3,,"one session, 12 threads alone: 5.2 min pin access and 40 passes in 145.5 min, peak 47.8 GB; 3 metal spacing markers to VDD left, none on the trunks"
empty_build,placement,-0.015,-0.040,0.011,,,34907,"commit fbdc06f from an empty build folder on a new machine, 126,618 cells as before; synthesis to placement 36 min"
empty_build,clock tree,-0.003,-0.003,-0.033,,,36284,"41 min; clock nets named apart from their buffers; 1,446 hold buffers, RSZ-0064 (a second hold repair mends the rest)"
empty_build,global route,0.000,0,0.010,0,,,"74 min (60 alone before); setup +0.01 ps and hold +10.0 ps after the last repair, 1,860,794 um, no overflow"
empty_build,detailed route,,,,,6,,"143 min on 12 threads: pin access 4.6 min, 40 passes 138.4 min, peak 47.8 GB; 6 markers between signal nets and the supply rails"
eco_legalization,eco (run 1),,,,,715,,"flow/eco.tcl of commit 6b23cab: repaired cells locked with the rest and not legalized; 2,265 markers after the first pass, 715 after 19 passes in two router sessions (DRT-1231 twice), stopped"
eco_legalization,eco (run 2),-0.012,,-0.005,,0,,"132 min; repaired cells legalized (166 cells, 18.8 um at most); 2,163 markers after the first pass (30.7 min), none after 16 passes; extracted again: 11 pins over the slew limit (worst 402.8 ps)"
vt_swap,final,0.004,0,0.002,,0,23696,"flow of commit fd04184 on the ECO database: 309 cells to SLVT for setup, 4 for slew, 84 one step slower for hold; 3 slew misses left; 13 min, GDS 12 min more"
vt_swap,views,,,,,,,"make views-update at commit 0f37bf0, 26 min"
signoff_run,sign-off,0.004,,-0.005,,0,23696,"signoff run --record at commit 0f37bf0, 161 min: SIGNOFF FAIL (routing, drc, lvs, record fail only on stale pending rows); open: shift hold -4.6 ps at FF on scan_in[28], one clock pin 75.4 ps at TT, 3 slew pins; 118.8 mW, IR 1.32%"
signoff_run,checks,,,,,,,"make checks beside the run, 42 min: all passed (SLVT 1.5%, bank slack +4.1 ps worst request, north port skew 20.3 ps SS)"
signoff_run,final (trial),0.004,0,-0.001,,,,"flow/final.tcl with the parasitics read before the constraints, on the same ECO database into a folder of its own: scan_in[28] hold seen, buffer to RVT, -0.8 ps left; not signed off"
eco_closure,eco,-0.009,,-0.006,,1,,"flow/eco.tcl of commit 06eb6f1 on route.odb, 113 min: constraints after the parasitics (hold -3.8 ps seen before repair), one clock-pin buffer, 14 slew nets buffered halfway, 42 hold buffers, 433 nets routed again; one M5 short left after 40 passes (DRT-1231 once)"
eco_closure,final,0.004,0,0.002,,1,,"final stage of commit 24cc2df on that ECO database: 247 cells to SL, 73 one step slower, no slew miss; 13 min, GDS 12 min more"
eco_closure,markers (trial),,,,,1,,"a stage routing the marker's net again from its global route, on the same ECO database: DRT-1231 on two other scan-enable pins in two router sessions, stopped after 35 min, not in the flow"
eco_closure,views,,,,,,,"make views-update at commit 06eb6f1, 22 min; Liberty transition tables fitted again at commit a81ce6d"
eco_closure,sign-off (--only),0.004,,0.002,,1,,"signoff run --only slack,clocks,electrical,drc,lvs: slack and electrical met (fail only on stale rows), clocks met (clock pins at most 53.4 ps at TT); drc and lvs fail on the one short"
eco_closure,checks,,,,,,,"make checks with those parasitics, 28 min: all passed (SLVT 1.5%, bank slack +4.0 ps worst request, north port skew 15.7 ps SS)"
wire_fix,wire fix,,,,,0,,"make wire-fix at commit d0d73ca on the ECO database: 1 M5 jog moved one track off a VSS strap, 0 touches left, 56 s"
wire_fix,sign-off (--only),,,,,0,,"signoff run --only drc,lvs on the GDS of commit d0d73ca: both fail only on their stale pending rows, which go"
wire_fix,final (trial),0.0040,0,0.0022,,,,"final stage in a scratch copy with a 6 ps hold margin: 191 cells one step slower, endpoints under 6 ps at FF from 50 to 2"
wire_fix,final (trial on route.odb),0.0065,,-0.0003,,,,"the same swap on the database before the ECO: 751 cells to SL, 26 slew misses left; the ECO router stays"
wire_fix,final,0.0040,0,0.0022,,0,,"final stage of commit e8ad54c (hold margin 6 ps): 247 cells to SL, 191 one step slower; final and GDS 11 min"
wire_fix,views,,,,,,,"make views-update at commit e8ad54c, 16 min: Liberty models changed, LEF and north pin order equal"
wire_fix,checks,,,,,,,"make checks with the whole run's parasitics, 26 min beside it: all passed (SLVT 1.5%, bank request +4.0 ps worst, north strip 15.7 ps SS, Liberty transitions within 0.01 ps)"
wire_fix,sign-off,0.004026,,0.002156,,1,,"signoff run --record at commit e8ad54c, 123 min: 28 passed, routing failed on the jog moved one track (48 nm from a 120 nm VSS strap, the LEF asks 72 nm)"
wire_fix,wire fix,,,,,0,,"make wire-fix at commit 390ed9f with the LEF's width-dependent spacing: the jog moved two tracks; final and GDS again, views built again beside the sign-off run and equal to the committed ones"
wire_fix,sign-off,0.004026,,0.002156,,0,,"signoff run --record at commit 390ed9f, 132 min: SIGNOFF PASS, 29 passed; make checks and the floorplan check passed beside it"
flow_time,global route (profile),,,,,,,"scripts of commit b9ab139 on the signed-off build's cts.odb under flow/profile.tcl, 8 threads: 59 min, of it two full routes 10.8 and 10.1, repair_design 8.6, first hold repair 16.5 (905 buffers)"
flow_time,clock tree (profile),,,,,,,"scripts of commit b9ab139 on the signed-off build's place.odb under flow/profile.tcl: 28.5 min, of it about 15 in the tree procedures and 6.3 in the hold repair (1,446 buffers, RSZ-0064 at -33.8 ps)"
flow_time,placement,-0.00076,-0.00076,0.01147,,,34913,"empty build folder, commit 5f3f58e: synthesis to placement 27.2 min (global placement 15.5 beside the profiles)"
flow_time,clock tree,0.00367,0,0.00596,,,36295,"30.6 min; 10,927 hold buffers"
flow_time,global route,-0.0015,-0.0015,0.010,0,,,"commit 6587465 (slew repaired again after the second full route: 64 misses, 137 buffers): 71.0 min, 1,853,836 um, six pins over the slew limit left (up to 399.7 ps)"
flow_time,detailed route,,,,,0,,"14 threads: 105.6 min, no violation left after 16 passes, no antenna violation, peak 47.8 GB"
flow_time,eco (first try),0.0066,,-0.0018,,,,"before -57.2 ps setup, -5.5 ps hold; after the swap -1.8 ps hold, 3 slew misses, 16 clock pins 61 to 86 ps at SS, so repair and routing of 55 nets followed; stopped after 14 min to add the clock pins to the swap path's gate"
flow_time,eco (second try),0.0066,,-0.0018,,,,"commit eab16a9: the same repair, 55 nets to route; DRT-1231 on two SE pins in each of two router attempts (about 20 min each); stopped in the third attempt at the end of the session"
design_faults,placement,-0.00116,-0.00116,0.01111,,,35787,"empty build folder, commit 5c06a8e (mended RTL): synthesis to placement 32 min, 131239 cells after synthesis"
design_faults,clock tree,-0.03423,,0.00680,,,37197,"38 min; 7,385 hold buffers"
design_faults,global route,-0.03479,-0.20858,0.00366,0,,,"84 min, 1,926,737 um; worst path a bank write-data request with five hold buffers (246 ps) on it"
design_faults,detailed route,,,,,1,,"79 min on 14 threads, 40 passes, 1,546,467 um, peak 44.6 GB; one M4 short between u_xbar.u_return.read_data[110] and bank 4's SRAM obstruction"
design_faults,eco (first run),-0.0526,,-0.0228,,,,"commit 226c13d, before the ECO (extracted): 259 new or resized cells, 540 nets to route again; DRT-1231 twice, then a segmentation fault in the third router call of the session"
design_faults,eco,-0.0062,,-0.0063,,0,,"commit 619cbae: 111 min, three attempts in sessions of their own, the third clean after six passes (56.5 min)"
design_faults,final,0.0074,0,0.0050,,,37458,"wire fix, final and GDS 23 min; 214 cells to SLVT for setup, 204 one step slower for hold; no slew miss"
read_turns,synthesis,,,,,,17437,"commit 8168549 (mends of DR-27 to DR-29): 124719 cells, 24425 flops, 41 of them with an asynchronous clear; make sta-synth +230 ps on the read requester, no miss"
read_turns,placement,-0.00097,-0.00302,0.01121,,,34646,"constraints of commit 4e21ff5: global placement 16 min, repair and detailed placement 6 min; SLVT 1481 of 143151 cells (1.0%)"
read_turns,clock tree,0.00758,0,0.00602,,,36037,"34 min; 11,028 hold buffers"
read_turns,global route,-0.01358,-0.04718,0.01000,0,,,"68 min, 1,834,636 um; 452 hold buffers in the stage's repair"
read_turns,detailed route,,,,,4,,"93 min, 40 passes, 4 violations left; not carried on, since the register port mend of commit dc69716 follows"
read_turns,synthesis,,,,,,17434,"commit dc69716 (mends of DR-27 to DR-30): 124720 cells, 24426 flops, 41 of them with an asynchronous clear"
read_turns,placement,-0.00184,-0.00422,0.01112,,,34656,"commit dc69716: global placement 14 min, repair and detailed placement 5 min; SLVT 1448 of 143277 cells (1.0%)"
read_turns,clock tree,0.00122,0,-0.00133,,,36064,"commit dc69716: 29 min; 11,413 hold buffers (+10.0 ps after the repair, -1.3 ps after legalization)"
read_turns,global route,-0.03451,-0.16791,0.00668,0,,,"commit dc69716: 121 min, 1,847,012 um; first hold repair 72 min over 1,041 endpoints (6 buffers, stopped at -21.2 ps on scan-in pins of the register file, RSZ-0064), cleared by the second full route; worst setup a crossbar grant path from queue 2 to bank 14's command_valid"
read_turns,detailed route,,,,,6,,"commit dc69716: 82 min, 40 passes, 6 violations left (2 shorts and a spacing on M4, a spacing on M3, 2 cut spacings on V3); 1,487,367 um; peak 47.8 GB"
read_turns,ECO,-0.0024,,-0.0069,,2,,"commit dc69716: 64 min; -82.4 ps setup and -7.6 ps hold before; 334 nets routed again; 2 shorts on M4 at the SRAM edges of banks 11 and 12 left after 40 passes"
read_turns_2,synthesis,,,,,,17434,"second implementation of commit dc69716 (flow of commits be31036 and 39e44d6), empty build folder: 124720 cells, 24426 flops"
read_turns_2,placement,0.00327,0,0.01111,,,34653,"global placement 20 min, repair and detailed placement 7 min; SLVT 1509 of 143219 cells (1.1%)"
read_turns_2,clock tree,-0.00538,-0.01022,0.00671,,,36030,"41 min; 6,282 hold buffers over 4,800 endpoints"
read_turns_2,global route,-0.01226,-0.04118,0.00168,0,,,"72 min, 1,825,265 um; one hold repair, after the second full route (975 endpoints, 13 buffers, RSZ-0064 above zero)"
read_turns_2,detailed route,,,,,0,,"125 min, 0 violations after 11 passes (57,271, 9,250 and 1,234 after passes 0 to 2); 1,473,112 um; 45.3 GB at most in the router's reports"
read_turns_2,ECO,0.0062,,-0.0102,,,,"first round not finished: -58.6 ps setup and -13.9 ps hold before, +6.2 ps and -10.2 ps after the threshold-voltage swap; 71 nets to route again, first router pass 37.4 min with 592 violations (47.5 GB resident, up to 19 GB in swap); stopped in the second pass"
read_turns_3,synthesis,,,,,,17434,"third implementation of commit dc69716 (flow of commit be31036 to detailed routing, ECO stage of commit 0bfd16d), empty build folder on a new machine: 124720 cells, the same netlist as read_turns_2"
read_turns_3,placement,0.00139,0,0.01122,,,34667,"global placement 24 min, repair and detailed placement 9 min (CI running beside them); SLVT 1557 of 143355 cells (1.1%)"
read_turns_3,clock tree,-0.00735,-0.00735,0.00025,,,36055,"55 min (CI running beside it until about 17:05); 11,027 hold buffers over 4,937 endpoints"
read_turns_3,global route,-0.04844,-0.11046,0.00622,0,,,"90 min, 1,829,409 um; hold repair after the second full route from -43.3 ps: 1,048 endpoints, 612 buffers"
read_turns_3,detailed route,,,,,1,,"167 min: 57,059, 9,322 and 1,067 violations after passes 0 to 2 (41.3, 58.4 and 25.4 min), 35 after passes 9 and 10, 1 after 40 passes (M3 Metal Spacing, net _009685_ and VSS); 1,923,266 vias; 45.1 GB at most"
route_memory,synthesis,,,,,,17434,"fourth implementation of commit dc69716 (flow of commit eeccb1d to global routing, routing windows of commit 2c28029), empty build folder, 47.2 GiB and no swap: 124720 cells"
route_memory,placement,0.01227,0,0.01121,,,34639,"global placement 10.3 min, repair and detailed placement 4.2 min; SLVT 1598 of 143097 cells (1.1%)"
route_memory,clock tree,0.00199,0,0.00455,,,36017,"26.4 min beside router trials; 10,972 hold buffers over 4,819 endpoints"
route_memory,global route,-0.02301,-0.04912,-0.01117,0,,,"46.3 min beside router trials, 1,832,021 um; hold repair after the second full route from -39.8 ps at 729 endpoints, 20 buffers, stopped at -11.2 ps (RSZ-0064)"
route_memory,detailed route,,,,,1,,"74 min, 14 threads, no swap: 42,513, 9,722 and 1,394 violations after passes 0 to 2 (16.9, 19.3 and 13.2 min), 1 from pass 15 on (M4 short, net u_xbar.command_wdata[754] and the bank 4 SRAM); router's peak 40,384 MiB"
route_memory,detailed route,,,,,0,,"second change (flow of commit 832d6e8), 14-gcell windows on every pass, from the same global routes: 76 min, 14 threads, no swap, 0 violations after 18 passes (42,513 and 9,722 after passes 0 and 1), 1,467,617 um, 1,847,139 vias; at most 26.0 GiB resident, router's peak 27,034 MiB"
route_memory,eco,0.0044,0,0.0050,,0,,"second change: one round, 36.5 min, at most 25.1 GiB; from -50.6 ps setup and -5.3 ps hold on the route's extraction; 353 cells faster and 432 slower by threshold voltage, 28 buffers (1 at a clock pin, 24 for slew, 3 for hold), 48 nets routed again (second attempt after DRT-1231 at u_host.u_ingress.ingress_storage[404]/SE), 0 violations; slack by the stage's own extraction"
route_memory,final,0.0045,0,0.0060,,,,"make signoff at commit 9e22a30: 8 min, 51 cells one step slower for hold; flow's own figures; 24,385 scan flops in 32 chains"
route_memory,signoff,0.004488,0,0.006029,,0,23402.3,"whole signoff run --record of commit bccf0a0 (make signoff SIGNOFF_ARGS=--record): SIGNOFF PASS, 85 min; hold 8.5 ps at SS, 7.1 at TT, 6.0 at FF; 1,467,482 um, 1,847,868 vias; IR 1.43%; 118.4 mW at TT; clock pins 41.9 ps at TT"
one_run,placement,0.00469,0,0.01123,,,34655,"make signoff from an empty build folder at commit 0ddfbae, machine at 2.00 GHz: global placement 27.3 min, chains, repair and detailed placement 9.8 min; SLVT 1518 of 143262 cells; same figures as the side-by-side runs on the earlier machine"
one_run,clock tree,0.00117,0,0.00069,,,36052,"53.2 min (22.3 on the earlier machine); 10,468 hold buffers; same figures as on the earlier machine"
one_run,global route,-0.01415,-0.02518,0.00102,0,,,"92.9 min, 1,821,389 um; hold repair after the second full route 699 buffers at 1,178 endpoints"
one_run,detailed route,,,,,,,"not finished: pin access 7.4 min, pass 0 34.1 min with 42,654 violations, at most 26.3 GiB; ended with the session at about 13.7 h projected for the whole make signoff"
