run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
001,irb_lane,synthesis,-48,-3662,,,,9518,1752,,no wires and ideal clocks; 4045 registers; 6 SRAMs (7022 um2)
001,irb_lane,detailed placement,-10.1,-10.1,,,,11368,2204,55.7,first layout at 943 ps; core 164.862 x 100.440 um; SS with 5% derate and 30 ps uncertainty
002,irb_host,synthesis,-70,-11223,,,,11308,1990,,no wires and ideal clocks; 3776 registers; 8 banks (22015 um2); lanes as black boxes
