run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01-first-synthesis,ce59af0,synthesis,-0.007,,,,,73749,estimate of the layout; 169573 cells 46225 registers
03-synthesis-margin-before,ce59af0,placement,-0.0616,-0.2857,-0.0055,,,,ideal clocks
03-synthesis-margin-after,ce59af0,placement,-0.0232,-0.0780,-0.0079,,,,ideal clocks
05-placement-at-speed,387fa3e,placement,-0.0101,-0.0248,-0.0082,0.099,,79027,ideal clocks; 185594 cells; die 474.12 x 317.52 um
06-clock-tree-first,cc5c936,cts,-0.2727,-1319.873,0.0013,,,,scan_en timed at the functional period; 20432 hold buffers
06-clock-tree,cc5c936,cts,0.0156,0,0.0150,,,,core_clk 315.7-333.9 ps builder estimate; 9913 hold buffers
07-global-route,cc5c936,global route,0.0585,0,0.0150,5,,,5 edges one track over; 17.3% of tracks
07-detailed-route,cc5c936,route,,,,,0,80923,1686248 um of wire
07-eco,cc5c936,eco,0.0033,0,0.0102,,0,,flow at both corners; reset paths held to the shift budget
08-first-signoff,cc5c936,signoff,0.0723,0,-0.1100,,,,functional met; shift hold -110 ps at 386 endpoints
08-after-fixes,cc5c936,signoff slack,0.0677,0,0.0101,,,,shift hold +28.0 ps and removal +2.7 ps at SS
09-head-flow,e166f4e,final,0.0626,0,0.0156,4,0,,flow figures only; placement setup -187.9 ps with ideal clocks
09-whole-signoff,e55a5fb,signoff,,,,,0,,whole run stopped in the constraint audits after 118 min; slack met in both modes; one net over the slew limit; DRC no rule beyond stock blocks in 308 windows
10-frozen-rtl,a8ab394,signoff,0.0047,0,0.0024,2,0,150543,RTL df681dd from synthesis; ECO three rounds; slack met in both modes at SS TT FF; misses: size; slew at 8 pins; lane input budgets; record
11-eco-view,932b57f,final,0.0773,0,0.0067,3,0,,flow figures on the open extractor; ECO one round of 13 cells; 14193 hold cells; sign-off slack and electrical: slew met; removal/shift/SS -1.5 ps on cfg_rst_n
12-hold-at-global-route,932b57f,global_route,0.0422,0,0.0049,4,,,trial without hold repair after the tree and margin 0; 12267 hold cells by global route; stopped; not committed
13-scan-leaf-order,431bd61,final,0.0566,0,0.0067,2,0,,scan chains in clock-leaf order; placement at six threads; 6600 hold cells; 393 on scan paths; functional pins moved by the ordering (found in run 14)
14-gate-simulation-miss,2fce56d,signoff,,,,,,,recorded whole run stopped after 27 min: gatesim dl_out bits 37 and 42 miswired by the chain ordering; 11 checks passed before the stop
15-signoff-record,2d25537,signoff,0.0464,0,0.0072,1,0,150543,whole run with --record: SIGNOFF PASS in 158 min; views at f1e4765; 6742 hold cells; 279.2 mW; IR 1.31/1.33%
16-release,78326bd,signoff,0.0464,0,0.0072,1,0,150543,make signoff from a clean clone with --release: SIGNOFF PASS (30 passed) in 128 min of 179; layout and figures equal run 15's; 6742 hold cells; views rebuilt byte for byte
17-release-repeat,07bcf23,signoff,0.0464,0,0.0072,1,0,150543,make signoff from a clean clone with --release on a fresh machine: SIGNOFF PASS (29 passed; lock N/A in the clone and passed on the checkout) in 172 min of 246; figures equal run 16's; views rebuilt byte for byte
18-release-1.0-variant,37d77e3,final,0.0452,0,0.0072,,0,,make final RELEASE=1.0 from main at b6d1c3a, 37d77e3 and 3915975; every stage equal to run 16's layout file by file; 6742 hold cells
19-clock-gating-trials,0d98374,final,0.0486,0,0.0078,,0,,six trials of the gating settings and two power attempts; standard-cell power 96.59 (trial 4) 94.28 (A) 93.90 (B) mW against 90
20-gated-record,37d77e3,signoff,0.0486,0,0.0078,,0,150543,whole signoff --record on the layout of 0d98374: 29 checks judged (26 passed; slack failed on shift-mode removal -2.9 ps at FF; frozen and antenna N/A); routing crashed on a full build disk; no verdict and no record; 95.70 mW of standard cells; 8583 hold cells
21-removal-bound,063ea31,final,0.0560,0,0.0074,,0,150543,flow bounds shift-mode removal into cfg_clk reset pins too; signoff --only slack PASS 45 of 45 (removal +102.8 ps at FF); clock-tree gray-bus and gate-enable reports pass; final netlist EQUIVALENT; scan shift and reset run pass; 8605 hold cells
22-tree-trials,06095a2,final,0.0340,0,0.0058,,,,three trials of gate width and tree cells from 06095a2 with uncommitted settings; T1 90.02 mW of standard cells (power slack electrical pass); T2 91.02 mW and hold -13.1 ps; T3 lost in a machine shutdown; build folders lost
23-gated-tree-record,bb65a04,signoff,0.0763,0,0.0096,,0,150543,whole signoff --record on the layout built at bb65a04 in a fresh clone: SIGNOFF PASS (28 passed) in 121 min; standard cells 88.38 mW; 8936 hold cells; 974 inferred gates; core_clk 337.0 ps insertion 70.8 ps skew at SS; no release run
24-release-1.1,d6f7710,signoff,0.0763,0,0.0096,,0,150543,make signoff from a clean clone with --release: SIGNOFF PASS (29 passed; lock N/A in the clone and 3 of 3 on the checkout) in 4 h 11 min with other runs beside it; figures equal run 23's; views rebuilt byte for byte; views-compare on release 1.1's models
25-release-1.0-views,d6f7710,final,0.0452,0,0.0072,,0,150543,make final RELEASE=1.0 and make handoff RELEASE=1.0 from main: LEF, timing models and pin order equal release 1.0's (78326bd) byte for byte; 6742 hold cells
26-pin-hold-trial,d6f7710,final,0.0591,0,0.0077,26,0,150543,trial with every pin placed FIRM at release 1.0's position before the pin placer (uncommitted hook); 0 of 1107 pins moved; routed clean; 7387 hold cells; core_clk SS 334.1 ps insertion 74.3 ps skew; signoff --only power slack electrical passed (setup 62.1 ps hold 5.0 ps; standard cells 87.27 mW); not released
27-ebuf-lone-resets,8f6044f,unit,,,,,,,make unit on the frozen RTL with the elastic buffer bench's lone-reset kinds: +kinds=01000 and +kinds=10000 fail in Verilator and the simulator; the eleven released runs pass
28-ebuf-handshake,15a0e32,unit,,,,,,,release 1.2 RTL (patched copy): make unit 13 of 13 in both simulators; signoff --only design bench mutants coverage on iwf-eco.toml PASS (coverage 98.9/97.2%; mutants 27 of 30 and 19 of 20); second bench reset runs pass
29-eco,b652f4e,eco,0.0409,0,0.0096,,0,150543,release 1.2 ECO on release 1.1 final layout: 752 cells added (455 spares) 177 removed 0 moved 995 nets rerouted; frozen equiv structure crossings placement routing slack electrical pass; final netlist EQUIVALENT; own checks pass; whole sign-off not run
30-issued-window-faults,1aadf81,bench,,,,,,,second bench on release 1.2 RTL before the issued-window change: lane_reset_issued offset_back_issued relock_back_issued fail (15/4/4 errors) in Verilator and the simulator; the six earlier runs pass
31-issued-window-eco,b6a7714,eco,,,0.0096,,,150543,ECO of both patches on release 1.1 final layout: flow setup +10.4 ps after three repair rounds (first build with 0 margin: sign-off -1.0 ps); frozen structure placement crossings pass (2966 added 2456 removed 137 resized 13 moved 9100 nets); equiv FAIL 257 register bits (written_index 15..30); eqcheck INCONCLUSIVE; whole sign-off not run
32-proved-eco,0f8de45,eco,,,0.0096,,,150543,ECO of both patches with proved cones on release 1.1 final layout: 51709 inputs proved equal 1084 rewired 421/67/2/0 claims refused in four builds; flow setup +10.2 ps after three repair rounds; sign-off equiv structure placement crossings frozen pass (3018 added 2424 removed 69 resized 5 moved 8906 nets); make equivalence-eco EQUIVALENT; scan_en timed on 47274 pins setup +34.6/+1167.8 hold +148.2/+56.7 ps SS/FF; clock trees and Gray buses pass
33-release-1.2-record,58ba46a,signoff,0.010244,,0.009591,,0,150543,whole sign-off with --record on the run 32 layout: SIGNOFF PASS 30 passed (antenna levels faults record N/A) in 3 h 27 min; standard-cell power 88.583 mW; 19 figures written to runs/signoff.csv
34-release-1.2,7bf2fd0,signoff,0.010244,0,0.009591,,0,150543,make signoff from a clean clone with --release: SIGNOFF PASS (30 passed; lock N/A in the clone and 1 of 1 on the checkout; record 21 of 21 against run 33) in 4 h 6 min (sign-off command 2 h 40 min); layout and views byte for byte run 32's; views-compare on release 1.2's models
