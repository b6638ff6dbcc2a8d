date,rtl,stage,cells,cell_area_um2,core_um,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record,result
2026-12-24,placeholder units,place,8461,1016,140.83x183.06,29.6,,,,,,2026-12-24-clock-group.rst,GPL-0304 with a placement region; passed after the clock group was placed on legal sites
2026-12-24,placeholder units,place,8461,1016,140.83x183.06,29.6,103.1,0.0,1.9,,,2026-12-24-early-constraints.rst,early sign-off FAIL (sdc and constrained); PARTIAL with proposed limit entries
2026-12-24,complete (file list extended),place (timing-driven),137189,16798,182.79x237.60,53.9,,,,,,2026-12-24-full-rtl.rst,stopped after 22 min in the first timing iteration at overflow 0.632
2026-12-24,complete (file list extended),place (routability only),137189,16798,182.79x237.60,53.9,-478.9,-110381.0,-9.6,0.0985,,2026-12-24-full-rtl.rst,early sign-off FAIL on sdc (missing port entries); floorplan check 16 of 17
2026-12-24,complete (file list extended),place (timing-driven + repair_design + legalized),132569,16798,182.79x237.60,53.9,-699.7,-579327.3,-9.0,0.0989,,2026-12-24-full-rtl.rst,floorplan check 17 of 17; early sign-off FAIL on sdc only (PARTIAL with proposed entries)
2026-12-24,complete (MAC_ENGINES 3; own ABC script at 889 ps),place (timing-driven + repair_design + legalized),114393,21430,175.12x227.61,53.9,-955.2,-323742.9,-9.4,0.1016,,2026-12-24-placed-timing.rst,core_reset buffer chain of 22 and a CORDIC adder chain on clk_core
2026-12-24,reset copies (ABC target 600 ps),place (+ repair_timing + global_connect),112373,21338,175.12x227.61,53.9,-4.2,-5.4,-9.1,0.0988,,2026-12-24-placed-timing.rst,every clock inside its 5% figure; check-placed and check-floorplan pass; early sign-off PARTIAL with 5 checks passed
2026-12-24,reset copies (ABC target 600 ps),cts (+ root balancing + post-tree repair),115124,23823,175.12x227.61,60.0,0.5,0.0,4.5,,,2026-12-24-first-route.rst,skew at most 73 ps within and across domains; insertion at SS over the limit on clk_core (416 ps) and clk_half (438 ps)
2026-12-24,reset copies (ABC target 600 ps),grt (+ scan_en buffering + repair),117622,24279,175.12x227.61,61.0,-7.7,-16.7,3.5,0,,2026-12-24-first-route.rst,zero overflow; four clk_core endpoints miss setup
2026-12-24,reset copies (ABC target 600 ps),drt,,,175.12x227.61,,,,,,,2026-12-24-first-route.rst,stopped by DRT-0255 on five u_history M4 pins in the first iteration; no final database or GDS
2026-12-24,reset copies (ABC target 600 ps),cts on the stitched database,,,175.12x227.61,60.0,-0.5,-1.0,4.7,,,2026-12-24-stitched-route.rst,16 scan chains in; skew at most 76 ps; insertion at SS 416 ps on clk_core and 438 ps on clk_half
2026-12-24,reset copies (ABC target 600 ps),grt on the stitched database,117929,24307,175.12x227.61,61.0,-10.4,-19.4,4.7,0,,2026-12-24-stitched-route.rst,zero overflow; tie-low net over the slew limit (2.84 ns)
2026-12-25,reset copies (ABC target 600 ps),macros (pins on tracks),,,175.12x227.61,,,,,,,2026-12-25-route-to-gds.rst,1072 of 1972 SRAM pin shapes off the M4 tracks on the 0.27 um grid; 0 on the 2.16 um grid
2026-12-25,reset copies (ABC target 600 ps),place (one tie cell per load),108286,16334,175.12x227.61,57.6,-2.7,-13.5,-9.4,,,2026-12-25-route-to-gds.rst,clean clone of 0e82c93; check-floorplan 17 of 17 after the macro grid allowance
2026-12-25,reset copies (ABC target 600 ps),drt on the 7d30887 tree,,,175.12x227.61,,,,,,0,2026-12-25-route-to-gds.rst,0 router violations after 6 iterations; fill stopped with DPL-0050 and nothing was kept
2026-12-25,reset copies (ABC target 600 ps),cts (SS-only balancing; no tree on the port net),114740,17002,175.12x227.61,60.0,0.3,0.0,4.2,,,2026-12-25-route-to-gds.rst,means at SS 312/316/311/317 ps; shift hold -57.2 ps before repair
2026-12-25,reset copies (ABC target 600 ps),grt,120519,17696,175.12x227.61,61.0,-0.4,-0.4,5.0,0,,2026-12-25-route-to-gds.rst,zero overflow; insertion at SS 352 ps on clk_core before extraction
2026-12-25,reset copies (ABC target 600 ps),drt (extracted),120519,17696,175.12x227.61,61.0,-34.5,-503.7,-0.6,,0,2026-12-25-route-to-gds.rst,0 router violations after 7 iterations (29 min; 18.6 GB)
2026-12-25,reset copies (ABC target 600 ps),eco (port buffers; hold; 225 SLVT swaps),120569,17705,175.12x227.61,61.0,8.7,0.0,5.2,,0,2026-12-25-route-to-gds.rst,own extraction with both corners; sign-off figures in the record
2026-12-25,register names kept (commit 43f9d11),scan (RTL comparison),113607,,,,,,,,,2026-12-25-rtl-pairing.rst,rtl passes every item on the scan-stage database; 36 of 51419 points rest on the random runs
2026-12-25,reset copies (ABC target 600 ps),handoff (views of the eco database),120569,,175.12x227.61,,,,,,,2026-12-25-handoff-views.rst,read-back of every view passes; hand-off SDCs give the flow port slacks at SS; branch func SDC misses hold at SS by 12.9 ps on scan_in[11]
2026-12-25,reset copies (ABC target 600 ps),drt and eco views (scratch sign-off by stage),120569,17705,175.12x227.61,61.0,,,,,,2026-12-25-layout-misses.rst,judged DRC markers 0 before and after fill and 30036 after the repair stage; its views were written after extraction had dropped 198392 router patches
2026-12-25,register names kept (commit 43f9d11),place (closure build),,,175.12x227.61,58,-0.6,,,,,2026-12-25-closure.rst,frozen outline; port buffers at placement; fanout 40 and 20% slew margin
2026-12-25,register names kept (commit 43f9d11),cts,114786,17129,175.12x227.61,60,-17.6,-34.7,5.0,,,2026-12-25-closure.rst,divider buffer and SRAM leaf buffers; leaves of 16 over 25 um; 3341 func and 4158 shift hold buffers
2026-12-25,register names kept (commit 43f9d11),grt,120845,17801,175.12x227.61,62,-39.1,-39.7,5.2,0,,2026-12-25-closure.rst,zero overflow; one carry chain in sync left at -39.1 ps
2026-12-25,register names kept (commit 43f9d11),drt (extracted),120845,17801,175.12x227.61,62,-16.2,-90.6,4.9,,0,2026-12-25-closure.rst,0 router violations (27 min; 18.7 GB)
2026-12-25,register names kept (commit 43f9d11),eco (useful skew on 13 pins; hold),120864,17803,175.12x227.61,61.3,3.0,0.0,3.1,,0,2026-12-25-closure.rst,signoff FAIL 25 passed (crossings; sdc; slack shift hold -0.2 ps at FF; record); drc lvs routing rtl electrical clocks pass
2026-12-25,scan port budgets (commit 27fee37),grt,120845,17801,175.12x227.61,62,-40.7,-48.1,5.2,0,,2026-12-25-scan-budgets-shift-hold.rst,zero overflow; same synthesized netlist as the closure build
2026-12-25,scan port budgets (commit 27fee37),drt (extracted),120845,17801,175.12x227.61,62,-19.5,-61.6,2.7,,0,2026-12-25-scan-budgets-shift-hold.rst,0 router violations (23 min 52 s; 18.7 GB peak)
2026-12-25,scan port budgets (commit 27fee37),eco (shift hold 3 buffers; useful skew on 13 pins; hold),120868,17803,175.12x227.61,61.3,1.7,0.0,4.0,,0,2026-12-25-scan-budgets-shift-hold.rst,signoff PASS 29 passed (make signoff of 135df45; also --release); every own check passes
2026-12-25,frozen RTL; balanced trees of release 1.1,cts (scan order by clock arrival + post-tree repair + shift hold),114608,17116,175.12x227.61,60.0,-16.3,-40.9,5.0,,,2026-12-25-scan-order.rst,hold buffers feeding SI 294 against 2756 and 5117 in all against 7494; later stages not run
2026-12-26,scan port budgets (commit 27fee37),handoff (release 1.1 eco database; SDC per mode and corner; shift-mode models),120868,,175.12x227.61,,1.7,,4.0,,,2026-12-26-handoff-per-corner.rst,read-back passes in both modes at SS and FF with every flat figure within 0.1 ps of sign-off; the release 1.1 SDC fails it at FF (output hold -44.6 ps)
2026-12-26,frozen RTL; trial of commit 7cad296 on the release 1.1 placement,cts (delay cells; SRAM drivers 3 levels up; BUFx6f leaves; scan order),112253,16840,175.12x227.61,,-15.2,-15.2,4.8,,,2026-12-26-hold-recovery.rst,1282 hold buffers at the tree stage against 7494
2026-12-26,frozen RTL; trial of commit 7cad296 on the release 1.1 placement,grt,114549,17251,175.12x227.61,,-34.8,-52.4,5.1,0,,2026-12-26-hold-recovery.rst,zero overflow
2026-12-26,frozen RTL; trial of commit 7cad296 on the release 1.1 placement,drt (extracted),114549,17251,175.12x227.61,,-18.9,-81.4,-0.3,,0,2026-12-26-hold-recovery.rst,0 router violations
2026-12-26,frozen RTL; trial of commit 7cad296 on the release 1.1 placement,eco (DRT-1231 twice; routed at the third attempt),114659,17274,175.12x227.61,59.9,3.3,0.0,8.3,,0,2026-12-26-hold-recovery.rst,layout checks of signoff pass but crossings (old chain-15 entry) and goals (bench not run); 76.2 mW; 1325 hold buffers
2026-12-26,frozen RTL; release 1.2 build of commit 40d3eca (make signoff from an empty folder),eco,114659,17274,175.12x227.61,59.9,3.3,0.0,8.3,,0,2026-12-26-release-1-2.rst,signoff PASS 29 passed; every own check passes; 76.2 mW; 1325 hold buffers; every stage database equal to the trial's
2026-12-26,frozen RTL; release 1.2 inputs of the repair stage with wires cut on a pin unrouted up front,eco (routed at the first attempt; 84 nets cut on a pin),114659,17274,175.12x227.61,59.9,3.3,0.0,8.3,,0,2026-12-26-release-1-3.rst,setup and hold as in release 1.2
2026-12-26,frozen RTL; trial13 first start (124 spare clusters of 15 um),place,112110,16767,175.12x227.61,,0.7,,,,,2026-12-26-release-1-3.rst,check-placed fails: 3472 supply pins on no net (global_connect skips dont_touch spares)
2026-12-26,frozen RTL; trial13 second start (spare flops with tied clock pins),place,112110,16767,175.12x227.61,,0.7,,,,,2026-12-26-release-1-3.rst,make early fails constrained: 248 register clock pins have no clock
2026-12-26,frozen RTL; trial13 third start (spare flops on core_clk and half_clk),cts,,,175.12x227.61,,-7.6,-7.6,9.0,,,2026-12-26-release-1-3.rst,hold margins 9 ps
2026-12-26,frozen RTL; trial13 third start,grt,,,175.12x227.61,,-29.1,-29.1,9.3,0,,2026-12-26-release-1-3.rst,
2026-12-26,frozen RTL; trial13 third start,drt (extracted),,,175.12x227.61,,-11.4,-11.4,5.8,,0,2026-12-26-release-1-3.rst,
2026-12-26,frozen RTL; trial13 third start,eco (first attempt; 100 nets cut on a pin),117022,17556,175.12x227.61,,10.7,0.0,4.3,,0,2026-12-26-release-1-3.rst,signoff 27 passed; goals fail: hold 4.3 ps at FF (shift) against 6.0; check-spares fails u_coherent density
2026-12-26,frozen RTL; trial13 repair stage with the SPEF read before the SDC,eco,,,175.12x227.61,,10.7,0.0,10.4,,0,2026-12-26-release-1-3.rst,hold at FF +12.9 ps func and +10.4 ps shift in one-corner sessions
2026-12-26,frozen RTL; trial of sync record clusters (PLACE_BOUNDS) beside trial13,cts,,,175.12x227.61,60,-42.9,-57.9,9.1,,,2026-12-26-release-1-3.rst,stopped: worse than -7.6 without clusters; records and adder together gave -33.6
2026-12-26,frozen RTL; release 1.3 build of commit 254694d (make signoff from an empty folder),cts,114848,17148,175.12x227.61,,-9.0,-9.0,9.0,,,2026-12-26-release-1-3.rst,145 spare clusters
2026-12-26,frozen RTL; release 1.3 build of commit 254694d,grt,117338,17575,175.12x227.61,,-29.7,-29.7,9.2,0,,2026-12-26-release-1-3.rst,
2026-12-26,frozen RTL; release 1.3 build of commit 254694d,drt (extracted),117338,17575,175.12x227.61,,-11.1,-38.2,,,0,2026-12-26-release-1-3.rst,
2026-12-26,revision 2 (patched copy); first gate patch on the release 1.3 base (trial),metal_eco,117450,,175.12x227.61,60.7,-374.4,,,,0,2026-12-26-revision-2-trial.rst,not signed off: count decode and clear at the head of the PACKETS carry chain miss setup at SS (-103.9 and -374.4 ps through the touched nets)
2026-12-26,revision 2 (patched copy); second gate patch on the release 1.3 base (trial),metal_eco,117450,,175.12x227.61,60.7,1.7,0.0,7.7,,0,2026-12-26-revision-2-trial.rst,SIGNOFF PASS with the ECO configuration; report_valid clock-to-output 36 ps longer at SS
2026-12-26,revision 2 (patched copy); third gate patch on the release 1.3 base (trial),metal_eco,117450,17600.7,175.12x227.61,60.7,1.7,0.0,7.7,,0,2026-12-26-revision-2-trial.rst,SIGNOFF PASS with the ECO configuration; 62 nets rerouted; every own check passed; hand-off and comparison passed
2026-12-27,release 1.3 RTL at aa8949d; SRAM clock drivers three levels above the leaf (trial),grt,117338,17575,175.12x227.61,,-29.7,-29.7,9.2,0,,2026-12-27-release-1-4.rst,clk_half skew with the SRAM clock pins 76.3 ps at SS (global-route parasitics)
2026-12-27,release 1.3 RTL at aa8949d; SRAM clock drivers two levels above the leaf (trial),grt,117357,17579,175.12x227.61,,-29.7,-29.7,9.1,0,,2026-12-27-release-1-4.rst,clk_half skew with the SRAM clock pins 44.7 ps at SS; two levels taken
2026-12-27,release 1.4 RTL; release build of 6a16a64,cts,114894,17164,175.12x227.61,,0.1,0.0,5.7,,,2026-12-27-release-1-4.rst,921 hold buffers at the tree stage
2026-12-27,release 1.4 RTL; release build of 6a16a64,grt,117279,17585,175.12x227.61,,-1.5,-3.0,10.2,0,,2026-12-27-release-1-4.rst,
2026-12-27,release 1.4 RTL; release build of 6a16a64,drt (extracted),117279,17585,175.12x227.61,,0.8,0.0,5.1,,0,2026-12-27-release-1-4.rst,
2026-12-27,release 1.4 RTL; release build of 6a16a64,eco,117384,17611.4,175.12x227.61,61.2,0.6,0.0,9.1,,0,2026-12-27-release-1-4.rst,signoff run FAIL on crossings alone (chain 15 ends on s_axi_rdata[3]_reg); record 18 of 18
2026-12-27,release 1.4 RTL; make signoff of 125bab7 on the release build,eco,117384,17611.4,175.12x227.61,60.8,0.6,0.0,10.7,,0,2026-12-27-release-1-4.rst,SIGNOFF PASS (29 checks) and --release PASS; own checks fail on the divider phase of the final netlist under Icarus (X-pessimism) and the u_sync spare density; worst paths passed after its mend
2026-12-27,release 1.4 RTL; CI trial of 4e8a8cd in a clean clone,place,,,175.12x227.61,,,,,,,2026-12-27-release-1-4.rst,.ci/run EXIT 0 in 1296 s on the idle machine
2026-12-27,release 1.4 RTL with the Johnson divider count; release build of 587d9bb,eco,116935,17579.0,175.12x227.61,61.1,2.3,0.0,9.3,,0,2026-12-27-release-1-4-second-layout.rst,signoff run --record at 2abcbc5 SIGNOFF PASS (28 checks); own checks all pass (divider phase of the final netlist under Icarus and the spare check among them)
2026-12-27,release 1.4 RTL with the Johnson divider count; make signoff of 0c7e62e on the release build of 587d9bb,eco,116935,17579.0,175.12x227.61,60.7,2.3,0.0,9.7,,0,2026-12-27-release-1-4-second-layout.rst,SIGNOFF PASS (29 checks) and --release PASS; every own check passes; make handoff HANDOFF READBACK PASS
2026-12-27,release 1.4 RTL with the Johnson divider count; CI trial of 039e45d in a clean clone,place,,,175.12x227.61,,,,,,,2026-12-27-release-1-4-second-layout.rst,.ci/run EXIT 0 in 1364 s on the idle machine
