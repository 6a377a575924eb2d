run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
001,irb_lane,synthesis,-48,-3662,,,,9518,1752,,RTL 44955da; no wires and ideal clocks; 4045 registers; 6 SRAMs (7022 um2)
001,irb_lane,detailed placement,-10.1,-10.1,,,,11368,2204,55.7,first layout at 943 ps; core 164.862 x 100.440 um; SS with 5% derate and 30 ps uncertainty
002,irb_host,synthesis,-70,-11223,,,,11308,1990,,RTL 69e63db; lanes as black boxes without timing; 3776 registers; 8 banks (22015 um2)
002,irb_host,detailed placement,-125.7,-3900.7,,,,24013,3359,66.4,no fences; band logic drawn to the die centre; bank 6 read data 5 buffers from its compare
003,irb_lane,global placement,,,,,,,,,CI checks seen to fail on four bad inputs; see 003_ci_checks.rst
004,irb_lane,detailed placement,-16.9,-17.7,,,,,,55.7,side pins on M4 alone after the top refused mirrored M4 and M6 pins (MPL-0005)
005,irb_host,detailed placement,-2137.4,-3079958,,,,,,,fences on registers alone; unfenced logic pushed to the die edges
006,irb_host,detailed placement,-1329.1,-975535,,,,,,,kept modules in fences covering the whole band; configuration pushed to the south edge
007,irb_host,detailed placement,-570.2,-68097,,,,,,,fences with 8 um margins and repair buffers adopted; -188 at global placement
008,irb_lane,detailed placement,-33.7,-52.2,,,,11428,2203,55.7,RTL 4b20ad9; unread A1 register kept (4046 flops); worst paths from rst_n through the test-mode reset bypass
009,irb_host,placement repair,-84.4,-219.8,,,,25366,3759,66.6,queue fences towards the die centre and timing repair after placement; only scan_en into the lanes fails
010,irb_host,placement repair,-199.0,-4652.4,,,,27500,3867,66.7,channels between lanes without rows; -64.5 with scan_en and test_mode at 0 (desc0 ports crossing the band)
011,irb_lane,clock tree,-273.6,-40497,,,,,,,trial of the SRAM clock hooks on run 008; stock tree with 236 ps setup skew; not judged further
012,irb_lane,detailed placement,9.2,0,,,,11087,2206,53.2,RTL 83ddcce (9250 cells; 4053 registers); core sized with flops at scan size and taps: 172.584 x 100.440 um; 53.9% with taps
013,irb_host,placement repair,-0.9,-0.9,,,,27323,3725,68.9,RTL 8130641 (11464 cells); lane views of run 012; one AXI read register from a lane status misses; core_clk worst +9.5 ps (queue of lane 3 to bank 1)
014,irb_lane,detailed placement,8.5,0,,,,,,,RTL 83ddcce; slow and fast corners loaded; base of the tree trials of run 015
015,irb_lane,clock tree,-121.1,-367.5,10.0,,,,,,trials on run 014; SRAM clocks on buffers of their own; four gate enables from desc_ready and hdr_valid miss; see 015_lane_clock_tree.rst
016,irb_lane,detailed placement,8.3,0,,,,,,54.5,616 spare instances in two groups; see 016_lane_spares.rst
019,irb_lane,global route,,,,4,,,,,12 um SRAM pin channels and 15% reserve on M6; see 019_lane_global_route.rst
020,irb_lane,detailed route,,,,6,0,,,,spare groups under the SRAMs; no violation after 5 iterations
022,irb_lane,GDS,-134.4,-372.7,,0,0,,,,reserve 15% on M2 to M5 and 10% on M6; slack by the flow's extraction
023,irb_lane,sign-off slack,-129.7,-343.6,4.0,0,0,,,,signoff --only slack electrical clocks on run 022: four gate enables miss at SS; electrical and clocks pass
029,irb_lane,sign-off slack,-16.8,-423.5,0.3,0,0,15279,2636.2,55.4,RTL d6c6aae; 152 ends from hdr_valid and desc_ready miss at SS; electrical and clocks pass; flow WNS -21.1
027,irb_lane,GDS,-124.6,-333.5,2.8,0,0,15387,2623.9,55.6,RTL 83ddcce; SRAM clocks by timed trials; four gate enables on lane inputs miss
032,irb_lane,GDS,-21.1,-1506.7,2.0,0,0,15279,2636.2,55.4,RTL d6c6aae; hdr_valid and desc_ready ends miss (202); spare tie nets named apart from their cells; see 032_lane_routed.rst
024,irb_host,global route,,,,19012,,,,,first top route on the routed lane's views; fences pushed the tree's buffers out (skew 626 ps)
026,irb_host,global route,,,,829,,,,,fences lifted before the tree; repair after the route added 17101 buffers and stopped the route (GRT-0232)
027,irb_host,global route,,,,323,,,,,no repair after the route; 14 um bank pin channels
029,irb_host,global route,,,,198,,,,,band 123 um; die 440.208 x 338.580 um; lanes named u_lane0 to u_lane3
030,irb_host,global route,,,,51,,,,,M6 straps in the band at 10.8 um
031,irb_host,global route,-202.8,-691.5,10.0,0,,,,,configuration and AXI slave fenced between the inner pairs; axi trunk padded; WNS from scan_en only; see 031_host_global_route.rst
032,irb_host,detailed route,,,,0,37,,,,M8 and M9 straps 0.8 um apart against 1 um
035,irb_host,GDS,46.2,0,5.9,0,0,23508,3370.9,65.7,scan_en and test_mode at 0 (-100.0 with them free); routed hold repair; lanes by their views; see 035_host_routed.rst
036,irb_lane,sign-off slack,-16.8,-423.5,0.3,0,0,15279,2636.2,55.4,signoff --only slack electrical clocks on run 032: SS misses on hdr_valid and desc_ready ends; TT and FF pass; electrical and clocks pass; skew 43.4 ps
signoff_lane_001,irb_lane,sign-off,-129.7,-343.6,4.0,0,0,,2672.8,,whole run on the routed lane with spares (RTL 68e8436): spare tie names stopped the netlist checks; see signoff_lane_001.rst
signoff_lane_002,irb_lane,sign-off,-16.8,-423.5,0.3,0,0,15279,2636.2,56.0,whole run on layout run 032 (RTL d6c6aae): 25 checks pass; slack and structure fail; see signoff_runs.rst
signoff_host_001,irb_host,sign-off,59.6,0,-22.9,0,,,,,whole run on layout run 035 (RTL d6c6aae): hold fails in shift on axi_rst_n; crossings and gate-level runs fail; see signoff_runs.rst
037,irb_lane,GDS,4.3,0,5.8,0,0,15906,2674.1,56.4,RTL 51474cd; hdr_valid budget 650 ps and desc_ready 690 ps; die 175.284 x 102.6 um; flow WNS -0.5; see 037_budget_split.rst
037,irb_host,GDS,6.4,0,-20.8,0,,,,,lanes of run 037; channels 11.964 um; supply pins on M9 alone; hold misses on 8 scan inputs whose saved reference register lay off the routed mean; see 037_budget_split.rst
038,irb_host,GDS,-31.6,-166.7,9.7,0,,,,,constraints read again before the routed repair: hold met; 15 header bits into lane 3 miss setup behind the flow's scan paths; see 037_budget_split.rst
039,irb_host,GDS,8.2,0,10.6,0,,,,,second routed repair with func timed as at sign-off (flow: -33.2 to +14.8 ps); see 037_budget_split.rst
signoff_lane_003,irb_lane,sign-off,4.3,0,5.8,0,0,15906,2674.1,56.4,whole run on layout run 037 (RTL 51474cd): SIGNOFF PASS, 27 checks; figures recorded in signoff.csv
040,irb_host,GDS,25.2,0,10.7,0,,,,,lanes' own power now counted in the top's drop (2.34% on run 039); M7 at 5.4 um over the lanes, M8 and M9 at 10.8 um: drop 1.68% at the row under the banks, whose top rail lost its vias (PDN-0195); axi trunk 7 pads; see 040_top_grid.rst
041,irb_host,GDS,31.3,0,10.2,0,,,,,rows kept 2 um from the banks: drop 0.84%; see 040_top_grid.rst
signoff_host_002,irb_host,sign-off,,,,,,,,,whole run on layout run 039 stopped after 18 minutes: LVS and DRC read the GDS of run 035; drop 2.34% with the lanes' power counted; see signoff_runs.rst
signoff_host_003,irb_host,sign-off,31.3,0,10.2,0,0,27777,3690.8,66.0,whole run on layout run 041 (RTL 51474cd): SIGNOFF PASS, 29 checks; figures recorded in signoff.csv
042,irb_host,GDS,,,,2,,,,,trial in a scratch build: the tree with -max_skew 60 came out as before (CTS-0911: 68 ps kept back for routing take up the limit); not kept; see 042_clock_balance_trials.rst
043,irb_host,GDS,,,,2,,,,,trial in a scratch build: M8 back at 21.6 um; global route still 2 tracks over (M3 and M5 in the band); not kept
044,irb_host,GDS,11.9,0,10.7,2,,,,,trial: each lane clock pin padded by the flow's estimate of its registers' arrival; routed, lane 2 came 48.8 ps late and skew 180.5 ps; reverted to run 041; see 042_clock_balance_trials.rst
045,irb_host,GDS,,,,2,,,,,trial in a scratch build: lane clock pins padded on extracted wires by late arrivals, 240 ps insertion, rounded; lane 3 came 45.5 ps late; not kept; see 045_lane_clock_pads.rst
046,irb_host,GDS,,,,2,,,,,trial in a scratch build: early arrivals taken from the fast corner by mistake, no pad inserted; not kept
047,irb_host,GDS,21.6,0,9.6,2,0,27434,3646.7,65.9,lane clock pins padded on extracted wires at the slow corner, whole pads only: lanes within -16.5 to +6.2 ps of the top's registers; see 045_lane_clock_pads.rst
signoff_host_004,irb_host,sign-off,21.6,0,9.6,0,0,27434,3646.7,65.9,whole run on layout run 047 (RTL 51474cd): SIGNOFF PASS, 29 checks; figures recorded in signoff.csv
048,irb_lane,GDS,9.4,0,4.8,1,0,15374,,56.0,hdr_valid 620 ps and desc_ready 660 ps; repair 20 ps above setup; 1 track over at global route where run 037 had none; kept; see 048_closure.rst
049,irb_host,CTS,,,,1,,,,,trial in a scratch build: soft blockages over the edge strips, groups padded to the latest one after the tree stage's repair: one late group drew 297 pads; not kept; see 048_closure.rst
050,irb_host,GDS,,,,2,,,,,trial in a scratch build: SRAM clock buffers on inner tree nets, pads towards the ninth-decile group, strips blocked but for the channel mouth: channel mouth overflows; not kept
051,irb_host,GDS,10.3,0,10.7,1,0,32300,,66.0,strips blocked beyond the south pins; own clock tree check skew 52.9 ps at SS; 1 track over under lane 3; kept; timing from a sign-off run of slack and clocks alone; see 048_closure.rst
052,irb_host,GRT,,,,1,,,,,trial in a scratch build: 0.10 global route reserve on M2 to M5; the same edge over; not kept
053,irb_host,GRT,,,,2,,,,,trial in a scratch build: global route weighs nets by func slack with the scan pins at 0; not kept
054,irb_lane,GDS,-8.4,,,0,,,,,trial in a scratch build: run 048 without the repair margin; no overflow but hdr_data misses setup by 8.4 ps in the flow's timing; not kept
055,irb_host,GDS,10.1,0,9.6,4,0,29371,,66.0,SRAM clock buffers on free-running core_clk nets beside their driver (run 051 had three banks on axi_clk); built by make signoff from a clean checkout at 9f76e24; own clock tree check skew 58.7 ps at SS, AXI balance 33.5 ps (missed); see 048_closure.rst
signoff_lane_004,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run on layout run 048 in make signoff from a clean checkout (9f76e24): SIGNOFF PASS, 28 checks; figures recorded in signoff.csv
signoff_host_005,irb_host,sign-off,10.1,0,9.6,4,0,29371,,66.0,whole run on layout run 055 in the same make signoff: SIGNOFF PASS, 29 checks; figures recorded in signoff.csv
signoff_lane_a1_001,irb_lane_a1,sign-off,8.5,0,3.9,,,15374,,56.0,every check but DRC and record on the A1 lane (ECO on run 048): 28 pass, SIGNOFF PARTIAL; 0 cells added, removed, moved or resized; 29 nets rerouted
signoff_host_a1_001,irb_host_a1,sign-off,10.3,0,9.6,,,29371,,66.0,every check but DRC and record on the A1 top (ECO on run 055): 28 pass, levels fails on the partial lane run; 46 nets rerouted
signoff_lane_a1_002,irb_lane_a1,sign-off,8.5,0,3.9,1,0,15374,,56.0,whole run on the A1 lane in make signoff (ECO scripts of 0f6c84f on layout run 048): SIGNOFF PASS, 29 checks; figures recorded in signoff.csv
056,irb_host,GDS,10.5,0,3.2,,0,,,,trial in a scratch build from run 055's inputs: AXI trunk pads' cells chosen on the timer at the tree stage and after routing; own clock tree check AXI -5.5 ps at SS; timing from a sign-off run of slack and electrical alone; see 048_closure.rst
057,irb_host,GRT,,,,4,,,,,trial in a scratch build: run 055's tree-stage database with 100 congestion iterations; the same 4 tracks on 3 edges; not kept
058,irb_host,GDS,10.5,0,3.2,2,0,29515,3756.2,66.0,AXI trunk pads' cells chosen on the timer (run 056); built by make signoff from a clean checkout at 736bdc7; own clock tree check AXI -0.0 ps at SS and -5.5 ps at FF, skew 55.1 and -62.3 ps at SS; see 048_closure.rst
signoff_lane_005,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run on layout run 048 in make signoff from a clean checkout (736bdc7): SIGNOFF PASS, 28 checks; figures recorded in signoff.csv
signoff_host_006,irb_host,sign-off,10.5,0,3.2,2,0,29515,3756.2,66.0,whole run on layout run 058 in the same make signoff: SIGNOFF PASS, 29 checks; own checks 15 of 15; figures recorded in signoff.csv
signoff_lane_a1_003,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run on the A1 lane (ECO on run 048) in the same make signoff: SIGNOFF PASS, 29 checks; 0 cells added, removed, moved or resized; 29 nets rerouted
signoff_host_a1_002,irb_host_a1,sign-off,9.8,0,3.2,,0,29515,,66.0,whole run on the A1 top (ECO on run 058) in the same make signoff: SIGNOFF PASS, 30 checks; 40 nets rerouted; A1 own idle ratio check failed on the A0 bench and passed at 9.71% after 32d9a93
release_lane_001,irb_lane,release,9.4,0,4.8,1,0,15374,2623.4,56.0,signoff run --release on layout run 048 after the make signoff at 736bdc7, at 32d9a93: SIGNOFF PASS, 29 checks, record included; 18 of 20 control mutants without the lane bench
059,irb_host,GRT,,,,1,,,,,trial in a scratch build from run 058's inputs: nets from the south strip to the band kept to M6 and M7; the channel mouth clear; the M7 strap column at lane 3's south edge still 1 track over; not kept; see 048_closure.rst
060,irb_host,GRT,,,,2,,,,,trial in a scratch build: run 059 and the lanes' M7 straps on the tracks of the top's; the strap column clear; 2 tracks over at the channel mouth; not kept
061,irb_host,GRT,,,,4,,,,,trial in a scratch build: run 060 and the turning wires kept to M2 to M5; 4 tracks over; not kept
062,irb_host,GRT,,,,102,,,,,trial in a scratch build: run 061 and no M7 in the channel at global route; 102 tracks over in the channel; not kept
063,irb_host,GRT,,,,4,,,,,trial in a scratch build: run 060 and the AXI pins spread under lane 2; 4 tracks over; not kept
064,irb_host,GDS,10.5,0,8.8,0,0,,,,trial in a scratch build from run 058's inputs: channels of 14 um and the lanes' M7 straps on the tracks of the top's; no global route overflow; own checks 15 of 15 (skew 52.8 ps at SS); timing from a sign-off run of slack, electrical and clocks alone; kept (1c56183); see 048_closure.rst
signoff_lane_006,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run on layout run 048 in make signoff from a clean checkout (66a6072): SIGNOFF PASS, 28 checks
signoff_host_007,irb_host,sign-off,10.5,0,3.2,2,0,29515,3756.2,66.0,whole run on layout run 058 in the same make signoff: SIGNOFF PASS, 29 checks; own checks 15 of 15
signoff_lane_a1_004,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run on the A1 lane (ECO on run 048) in the same make signoff: SIGNOFF PASS, 29 checks
signoff_host_a1_003,irb_host_a1,sign-off,9.8,0,3.2,,0,29515,,66.0,whole run on the A1 top (ECO on run 058) in the same make signoff: SIGNOFF PASS, 30 checks; A1 own checks 15 of 15 (idle ratio 9.71%) with spare count, XOR and equivalence passing
065,irb_host,GDS,10.5,0,8.8,0,0,30350,3835.0,66.0,14 um channels and lane straps on the top's M7 tracks (run 064); built by make signoff from a clean checkout at 1c56183; the A1 top built on it missed setup by 31.1 ps at bank 5; see 048_closure.rst
066,irb_host,GDS,,,,0,0,,,,trial in a scratch build: a spare group beside each bank; bank 5's A0 path into response_action[0] kept 16.3 ps and its A1 build -29.5 ps on the ECO's estimate; not kept alone
067,irb_host,GDS,10.2,0,12.0,0,0,,,,trial in a scratch build: run 066 and an 80 ps bound on the eight response_action[0] inputs in the layout flow; A1 top +10.2 ps setup; own checks 15 of 15 at both revisions; kept (2f37a4b); timing from sign-off runs of slack and electrical alone; see 048_closure.rst
signoff_lane_007,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run on layout run 048 in make signoff from a clean checkout (1c56183): SIGNOFF PASS, 28 checks
signoff_host_008,irb_host,sign-off,10.5,0,8.8,0,0,30350,3835.0,66.0,whole run on layout run 065 in the same make signoff: SIGNOFF PASS, 29 checks; own checks 15 of 15
signoff_lane_a1_005,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run on the A1 lane (ECO on run 048) in the same make signoff: SIGNOFF PASS, 29 checks
signoff_host_a1_004,irb_host_a1,sign-off,-31.1,-31.1,8.8,,0,30350,,66.0,whole run on the A1 top (ECO on run 065) in the same make signoff: SIGNOFF FAIL on slack (change a at bank 5); A1 own flat timing -55.0 ps failed
068,irb_host,GDS,10.2,0,12.0,0,0,28346,3664.8,66.0,a spare group beside each bank and 80 ps in hand at change a's inputs (run 067, the same DEF); built by make signoff from a clean checkout at 2f37a4b; own clock tree check skew 42.9 ps at SS; see 048_closure.rst
signoff_lane_008,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run on layout run 048 in make signoff from a clean checkout (2f37a4b): SIGNOFF PASS, 28 checks
signoff_host_009,irb_host,sign-off,10.2,0,12.0,0,0,28346,3664.8,66.0,whole run on layout run 068 in the same make signoff: SIGNOFF PASS, 29 checks; own checks 15 of 15
signoff_lane_a1_006,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run on the A1 lane (ECO on run 048) in the same make signoff: SIGNOFF PASS, 29 checks
signoff_host_a1_005,irb_host_a1,sign-off,10.2,0,12.0,,0,28346,,66.0,whole run on the A1 top (ECO on run 068) in the same make signoff: SIGNOFF PASS, 30 checks; A1 own checks 15 of 15, spare count 8 and 8, XOR 0 layers, both netlists equivalent
release_lane_002,irb_lane,release,9.4,0,4.8,1,0,15374,2623.4,56.0,signoff run --release after the make signoff at 2f37a4b: SIGNOFF PASS, 29 checks, record included
release_host_001,irb_host,release,10.2,0,12.0,0,0,28346,3664.8,66.0,signoff run --release after the make signoff at 2f37a4b, first try: SIGNOFF FAIL on levels and record (the lane's GDS written again after its release run); not counted
release_lane_a1_001,irb_lane_a1,release,8.5,0,3.9,,0,15374,,56.0,signoff run --release at 2f37a4b on the rebuilt build: SIGNOFF PASS, 30 checks, record included
release_host_a1_001,irb_host_a1,release,10.2,0,12.0,,0,28346,,66.0,signoff run --release at 2f37a4b: SIGNOFF PASS, 31 checks, record included
release_lane_003,irb_lane,release,9.4,0,4.8,1,0,15374,2623.4,56.0,signoff run --release at 2f37a4b again on the rebuilt lane: SIGNOFF PASS, 29 checks, record included
release_host_002,irb_host,release,10.2,0,12.0,0,0,28346,3664.8,66.0,signoff run --release at 2f37a4b: SIGNOFF PASS, 30 checks, record 21 of 21; release 1.0
069,irb_host,GDS,13.5,0,10.9,0,0,,,,channels of 11.958 um; configuration and AXI slave fence over lane 2 with the AXI ports under it; scan ports beside the lanes' scan pins; south mouth 412 nets (607 in run 068); A1 top -53.9 ps on lane 1's cfg_status[3]; own clock_balance 30.8 ps missed; timing from sign-off runs of slack electrical and clocks alone; see 069_channels.rst
070,irb_host,GDS,9.5,0,10.5,0,0,,,,run 069 and a 400 ps bound in the layout flow on each lane's cfg_status[3] wire; A1 top +10.2 ps; own clock_balance 29.3 ps; timing from sign-off runs of slack and electrical alone
071,irb_host,GDS,14.7,0,9.0,0,0,,,,run 070 with no balance pads on the lane pins at the tree stage and the top's chains in the port group on the side of their end flops; south mouth 407 nets; A1 top +14.9 ps; own checks 15 of 15 (lanes -6.0 ps; skew 43.1 ps); kept (176cd85)
072,irb_host,GDS,14.7,0,9.0,0,0,29886,3793.6,66.0,the inputs of run 071 built by make signoff in a fresh clone at 176cd85; DEF and global route byte for byte those of run 071; south mouth 407 nets; see 069_channels.rst
073,irb_lane_1200,detailed placement,-21.1,-2433.7,,,,,,,first placement at 833 ps with SLVT allowed and release 1.1's lane budgets in ps; ideal clocks; SLVT 11.3% of cells; see 073_grade_1200.rst
074,irb_lane_1200,global route,-20.4,-3578.2,,3,,,,,budgets derived again (640/580/640/660 ps) and a 15 ps header minimum; 73 ps of hold buffers left on hdr_data[162]
075,irb_lane_1200,global route,-17.4,-3548.5,,1,,,,,a 60 ps header minimum counted at the lane; hdr_data from -20.4 to +24.4 ps; hdr_valid 570 and desc_ready 625 ps
076,irb_lane_1200,global route,-26.0,-2666.2,,1,,,,,desc_ready 610 and descriptors out 650 ps; desc_ready to status[2] with its register clocked 73 ps before the reference
077,irb_lane_1200,global route,-12.8,-1286.7,,1,,,,,balanced tree (no useful skew, 40 ps at most); port registers -9.6 to +14.6 ps from the mean
078,irb_lane_1200,GDS,-0.3,-0.7,,1,0,,,,run 077 routed with one repair on extracted wires; sign-off timing setup -0.3 ps on 3 ends and shift hold -32.1 ps before the shift SDC held the header inputs
079,irb_host_1200,global route,-42.2,,,2,,,,,first top at 833 ps on the views of lane run 078; desc0_ready -42.2 ps and hdr1_valid -21.5 ps; request crossbar +22.1 ps; SLVT 19.7%
080,irb_host_1200,global route,-31.2,,,1,,,,,the eight crossing handshake nets on M6 and M7; hdr3_valid -1.7 ps
081,irb_host_1200,GDS,-80.4,-4771.3,,1,0,,,,run 080 routed; descriptor ports -80.4 ps and request crossbar -56.2 ps on the flow's extraction against placement estimates
082,irb_host_1200,GDS,16.0,,,1,0,,,,the repair after the tree on estimates from the extraction rules and 40 ps above setup; every class met at global route and routed
083,irb_lane_1200,GDS,7.5,0,5.6,1,0,,,,the lane's repair after the tree on estimates from the extraction rules; sign-off timing checks pass (setup +7.5 ps SS, hold +5.6 ps)
084,irb_host_1200,GDS,17.9,0,8.2,1,0,,,,run 082 on the views of lane run 083; sign-off timing checks pass (setup +17.9 ps SS, hold +8.2 ps FF); own checks 15 of 15 (clock_balance -29.3 ps, skew 57.2 ps, idle 9.58%, SLVT 9.03% and 20.97%)
signoff_lane_009,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run on layout run 048 in make signoff from a clean checkout (176cd85) with the lane's own bench as its main bench: SIGNOFF PASS, 28 checks; power 33.5 mW and drop 0.87% from the lane bench's workload
signoff_host_010,irb_host,sign-off,14.7,0,9.0,0,0,29886,3793.6,66.0,whole run on layout run 072 in the same make signoff: SIGNOFF PASS, 29 checks; drop 1.02% and 1.05%; own checks 15 of 15
signoff_lane_a1_007,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run on the A1 lane (ECO on run 048) in the same make signoff: SIGNOFF PASS, 29 checks
signoff_host_a1_006,irb_host_a1,sign-off,14.9,0,9.0,,0,29886,,66.0,whole run on the A1 top (ECO on run 072) in the same make signoff: SIGNOFF PASS, 30 checks; A1 own checks 15 of 15, spare count 8 and 8, XOR 0 layers, both netlists equivalent
release_lane_004,irb_lane,release,9.4,0,4.8,1,0,15374,2623.4,56.0,signoff run --release after the make signoff at 176cd85: SIGNOFF PASS, 29 checks, record 20 of 20; mutants 20 of 20 in control logic with the lane's own bench
release_host_003,irb_host,release,14.7,0,9.0,0,0,29886,3793.6,66.0,signoff run --release at 176cd85: SIGNOFF PASS, 30 checks, record 21 of 21; release 1.1
release_lane_a1_002,irb_lane_a1,release,8.5,0,3.9,,0,15374,,56.0,signoff run --release at 176cd85: SIGNOFF PASS, 30 checks, record 20 of 20
release_host_a1_002,irb_host_a1,release,14.9,0,9.0,,0,29886,,66.0,signoff run --release at 176cd85: SIGNOFF PASS, 31 checks, record 21 of 21
signoff_lane_010,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run in make signoff at 3044eff, fresh clone: SIGNOFF PASS, 27 checks (lock not applicable); layout run 048 rebuilt byte for byte
signoff_host_011,irb_host,sign-off,14.7,0,9.0,0,0,29886,3793.6,66.0,whole run in the same make signoff: SIGNOFF PASS, 28 checks (lock not applicable); layout run 072 rebuilt byte for byte; own checks 15 of 15
signoff_lane_a1_008,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run in the same make signoff: SIGNOFF PASS, 29 checks
signoff_host_a1_007,irb_host_a1,sign-off,14.9,0,9.0,,0,29886,,66.0,whole run in the same make signoff: SIGNOFF PASS, 30 checks; A1 own checks 15 of 15, spare count 8 and 8, XOR 0 layers, both netlists equivalent
signoff_lane_1200_001,irb_lane_1200,sign-off,7.5,0,5.5,1,0,15035,2594.1,56.0,whole run in the same make signoff at 833 ps (layout run 083): SIGNOFF PASS, 28 checks; hold +8.7 ps func, +5.5 ps shift; drop 1.05% VDD
signoff_host_1200_001,irb_host_1200,sign-off,17.9,0,8.2,1,0,31731,3917.9,66.1,whole run in the same make signoff at 833 ps (layout run 084): SIGNOFF PASS, 29 checks; drop 1.19% VSS; grade own checks 15 of 15
release_lane_005,irb_lane,release,9.4,0,4.8,,0,,,,signoff run --release at 0bb16e2: SIGNOFF PASS; 29 checks; record passed; release 1.2
release_host_004,irb_host,release,14.7,0,9.0,,0,,,,signoff run --release at 0bb16e2: SIGNOFF PASS; 30 checks; record passed; release 1.2
release_lane_a1_003,irb_lane_a1,release,8.5,0,3.9,,0,,,,signoff run --release at 0bb16e2: SIGNOFF PASS; 30 checks; record passed; release 1.2
release_host_a1_003,irb_host_a1,release,14.9,0,9.0,,0,,,,signoff run --release at 0bb16e2: SIGNOFF PASS; 31 checks; record passed; release 1.2
release_lane_1200_001,irb_lane_1200,release,7.5,0,5.5,,0,,,,signoff run --release at 0bb16e2: SIGNOFF PASS; 29 checks; record passed; release 1.2
release_host_1200_001,irb_host_1200,release,17.9,0,8.2,,0,,,,signoff run --release at 0bb16e2: SIGNOFF PASS; 30 checks; record passed; release 1.2
085,irb_lane_2way,GDS,19.9,0,1.4,1,0,8959,,53,derivative's first layout: RTL of A1 with ADJ_WAYS 2 and release 1.1's lane budgets; 8959 cells synthesized; lane 137.322 x 90.180 um with a 4 um strip under the SRAMs; sign-off slack and ir only: setup +19.9 ps SS, hold +1.4 ps; drop 1.03% at 24.7 mW
086,irb_host_2way,GDS,9.1,,,1,0,11392,,,first top on the views of lane 085; die 407.916 x 313.740 um; every path class met on the flow's extraction (headers +9.1 ps, descriptors +6.4, request crossbar +14.2, response crossbar +15.8); lane budget report as first written: top's part above release 1.1's lane budgets in 7 of 11 classes (mrsp -232.6 ps, cfg -191.8 ps)
087,irb_lane_2way,global route,,,,1,,,,,strip of 5 um under the SRAMs (lane 91.26 um tall): still 1 track over, tightest area moved over the east adjacency SRAM
088,irb_lane_2way,global route,,,,1,,,,,strip of 6 um (lane 92.34 um tall): 1 track over
089,irb_lane_2way,global route,,,,2,,,,,band-side pin groups moved under logic rows (test pins into the SRAM pin channel; requests and responses east of the SRAMs): 2 tracks over
090,irb_lane_2way,global route,,,,1,,,,,SRAM pin channels of 14 um: 1 track over
091,irb_lane_2way,global route,,,,3,,,,,SRAM pin channels of 16 um: 3 tracks over
092,irb_lane_2way,GDS,-20.3,,,6,0,,,,lane budgets derived from top 086; RVT and LVT: hdr_valid -20.3 ps to its clock gate enables; 30 hold misses in the flow's report
093,irb_lane_2way,GDS,5.5,0,,1,0,,,,run 092 with SLVT allowed (hdr_valid budget 595 ps): every class met in the flow
094,irb_lane_2way,GDS,1.1,0,-3.9,1,0,,,,run 093 with no SRAM grid halo below the SRAMs: drop 0.445% (was 1.03%); sign-off hold -3.9 ps at FF on hdr_data[175]
095,irb_lane_2way,GDS,2.0,0,1.5,1,0,,,,run 094 with the grade's repair on the routed lane's extracted wires: sign-off slack setup +2.0 ps SS and hold +1.5 ps FF
096,irb_host_2way,GDS,10.4,0,,1,0,11392,,,top on the views of lane 095 with SLVT and no release A1 tap bounds; lane budget report worst -34.6 ps (cfg) as first written and -6.8 ps (desc) with the top's registers at their mean clock arrival
097,irb_host_2way,GDS,11.0,0,,1,0,,,,run 096 with the repair after the tree on extraction-rule estimates aiming 40 ps above setup: lane budget report worse (-80.2 ps cfg as first written); not kept
098,irb_lane_2way,GDS,6.7,0,,1,0,,,,lane budgets desc_data 785 ps cfg_wr_data 620 ps rst_n 460 ps
099,irb_host_2way,GDS,,,,1,0,,,,top on lane 098: lane budget report -41.3 ps (cfg_wr_table) with hdr_ready -37.4 ps; the top's part of a class moved by up to 100 ps; not kept
100,irb_host_2way,GDS,0.5,0,,1,0,,,,lane budgets raised to what lane 098 could take less 10 ps where it had room: report -38.8 ps (cfg_wr_data) and lane flow setup -5.8 ps; not kept
101,irb_host_2way,GDS,-272.4,-110861,,1,0,,,,each lane pin path bounded in the top's flow at the period less the lane's slack there: the bounds through the lanes' outputs miss by 272 ps and the report reads -88.4 ps (mrsp); not kept; runs 095 and 096 rebuilt as the derivative's layouts
signoff_lane_011,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run in make signoff at 9bc378b (clone brought to a36ce57 before the derivative's steps; no layout input changed), fresh clone: SIGNOFF PASS, 28 checks
signoff_host_012,irb_host,sign-off,14.7,0,9.0,0,0,29886,3793.6,66.0,whole run in the same make signoff: SIGNOFF PASS, 29 checks; own checks 15 of 15
signoff_lane_a1_009,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run in the same make signoff: SIGNOFF PASS, 29 checks
signoff_host_a1_008,irb_host_a1,sign-off,14.9,0,9.0,,0,29886,,66.0,whole run in the same make signoff: SIGNOFF PASS, 30 checks; A1 own checks 15 of 15
signoff_lane_1200_002,irb_lane_1200,sign-off,7.5,0,5.5,1,0,15035,2594.1,56.0,whole run in the same make signoff: SIGNOFF PASS, 28 checks
signoff_host_1200_002,irb_host_1200,sign-off,17.9,0,8.2,1,0,31731,3917.9,66.1,whole run in the same make signoff: SIGNOFF PASS, 29 checks; own checks 15 of 15
signoff_lane_2way_001,irb_lane_2way,sign-off,2.0,0,1.5,1,0,15442,2599.2,57.9,whole run in the same make signoff (layout run 095): SIGNOFF OPEN, 23 passed; open bench coverage mutants gatesim (the multi_hit run of A1's testbench patch)
signoff_host_2way_001,irb_host_2way,sign-off,18.9,0,9.9,1,0,29664,3764.5,59.4,whole run in the same make signoff (layout run 096): SIGNOFF OPEN, 24 passed; open bench coverage mutants gatesim levels (the multi_hit run of A1's testbench patch); own checks 15 of 16 (lane_budgets -6.8 ps)
signoff_lane_012,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run in make signoff at 72bdd61, fresh clone: SIGNOFF PASS, 28 checks
signoff_host_013,irb_host,sign-off,14.7,0,9.0,0,0,29886,3793.6,66.0,whole run in the same make signoff: SIGNOFF PASS, 29 checks; own checks 15 of 15
signoff_lane_a1_010,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run in the same make signoff: SIGNOFF PASS, 29 checks
signoff_host_a1_009,irb_host_a1,sign-off,14.9,0,9.0,,0,29886,,66.0,whole run in the same make signoff: SIGNOFF PASS, 30 checks; A1 own checks 15 of 15
signoff_lane_1200_003,irb_lane_1200,sign-off,7.5,0,5.5,1,0,15035,2594.1,56.0,whole run in the same make signoff: SIGNOFF PASS, 28 checks
signoff_host_1200_003,irb_host_1200,sign-off,17.9,0,8.2,1,0,31731,3917.9,66.1,whole run in the same make signoff: SIGNOFF PASS, 29 checks; own checks 15 of 15
signoff_lane_2way_002,irb_lane_2way,sign-off,2.0,0,1.5,1,0,15442,2599.2,57.9,whole run in the same make signoff with the derivative's testbench patch (layouts of runs 095 and 096 byte for byte): SIGNOFF PASS, 28 checks
signoff_host_2way_002,irb_host_2way,sign-off,18.9,0,9.9,1,0,29664,3764.5,59.4,whole run in the same make signoff: SIGNOFF PASS, 29 checks; own checks 15 of 16 (lane_budgets -6.8 ps, listed open)
103,irb_host,metal-only ECO,14.8,0,9.0,,0,29886,3793.6,66.0,AXI reset fix on the A0 top (eco/axi_host.tcl): 2 spare AO22s of the bank-0 group, 7 nets rerouted, no routing violation; signoff_host_axi_001 SIGNOFF PASS 30 checks
104,irb_host_a1,metal-only ECO,14.8,0,9.0,,0,29886,,66.0,AXI reset fix on the A1 top: the same two spares, 7 nets; signoff_host_a1_axi_001 SIGNOFF PASS 30 checks
105,irb_host_1200,metal-only ECO,19.2,0,8.2,,0,31731,,66.1,AXI reset fix on the grade's top: 2 spares into the port buffers, 7 nets; signoff_host_1200_axi_001 SIGNOFF PASS 30 checks
106,irb_host_2way,metal-only ECO,18.9,0,9.9,,0,29664,3764.5,59.4,AXI reset fix on the derivative's top: 2 spares, 8 nets; signoff_host_2way_axi_002 SIGNOFF PASS 30 checks (001 stopped: 13 bench runs against 12); release run SIGNOFF PASS 31 checks; workload of placed hosts 3.258 headers per cycle
signoff_lane_013,irb_lane,sign-off,9.4,0,4.8,1,0,15374,2623.4,56.0,whole run on the build from 9461ba3 with empty build/: SIGNOFF PASS 28 checks
signoff_lane_a1_011,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run on the same build: SIGNOFF PASS 29 checks
signoff_lane_1200_004,irb_lane_1200,sign-off,7.5,0,5.5,1,0,15035,2594.1,56.0,whole run on the same build: SIGNOFF PASS 28 checks
signoff_lane_2way_003,irb_lane_2way,sign-off,2.0,0,1.5,1,0,15442,2599.2,57.9,whole run on the same build: SIGNOFF PASS 28 checks
signoff_host_2way_003,irb_host_2way,sign-off,18.9,0,9.9,1,0,29664,3764.5,59.4,whole run at 02f0765 (build of 6b9d216) with the derivative's new workload bench: SIGNOFF PASS 29 checks; 3.258 headers per cycle; own checks 15 of 16 (lane_budgets -6.8 ps; idle 9.60%)
release_host_axi_001,irb_host_axi,release,14.8,0,9.0,,0,29886,3793.6,66.0,signoff run --release at 02f0765: SIGNOFF PASS; 31 checks; record 21 of 21; release 1.4
release_host_a1_axi_001,irb_host_a1_axi,release,14.8,0,9.0,,0,29886,,66.0,signoff run --release at 02f0765: SIGNOFF FAIL; levels (A1 lane GDS written again by its script) and record (power 53.67 mW without the lanes)
signoff_lane_a1_012,irb_lane_a1,sign-off,8.5,0,3.9,,0,15374,,56.0,whole run at 02f0765 on the A1 lane GDS written again: SIGNOFF PASS 29 checks; figures as recorded
release_host_1200_axi_001,irb_host_1200_axi,release,19.2,0,8.2,,0,31731,,66.1,signoff run --release at 02f0765: SIGNOFF PASS; 31 checks; record 21 of 21; release 1.4
release_host_2way_001,irb_host_2way,release,18.9,0,9.9,,0,29664,3764.5,59.4,signoff run --release at 02f0765 after signoff_host_2way_003: SIGNOFF PASS; 30 checks; record 21 of 21; release 1.4
release_host_a1_axi_002,irb_host_a1_axi,release,14.8,0,9.0,,0,29886,,66.0,signoff run --release at 02f0765 after signoff_lane_a1_012: SIGNOFF PASS; 31 checks; record 21 of 21; release 1.4
release_host_2way_axi_002,irb_host_2way_axi,release,18.9,0,9.9,,0,29664,3764.5,59.4,signoff run --release at efdcc11 on the fixed top's GDS as written again: SIGNOFF PASS; 31 checks; record 21 of 21; release 1.4
