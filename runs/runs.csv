run,stage reached,setup WNS ps (func SS),setup TNS ps (func SS),hold WNS ps (FF),overflow,DRC count,cell area um2,cells,record
1,synthesis,,,,,,8006.5,54430,01_first_synthesis.rst
2,global placement (stopped),,,,,,,,02_scan_enable_buffering.rst
3,detailed placement,-23.5,-1207.0,-9.4,0.0998,,8888.9,53904,03_first_placement.rst
4,detailed placement,19.6,0.0,-19.4,0.0987,,8784.0,52634,04_flow_constraints.rst
5,detailed placement,28.4,0.0,-19.7,0.0996,,8378.3,50688,06_placement_24_entries.rst
6,detailed placement (CI run from a clean clone),17.6,0.0,-19.4,,,8384.3,50765,08_ci_placement.rst
7,global route (tree without repair; hold repair stopped),-380.8,-549368.7,-106.5,0,,8881.8,53332,09_first_clock_tree.rst
8,final (routed with 0 router violations; sign-off in full),-81.6,-11780.0,-40.8,0,0,9842.2,64566,11_route_and_signoff.rst
9,global route (RTL freeze),-15.6,-97.4,-55.2,0,,9866.0,65414,12_match_register.rst
10,global route (tree redesign; build folder lost before routing),-28.3,-311.7,-1.6,0,,,61894,13_clock_tree_redesign.rst
11,final (routed with 0 router violations; ECO; sign-off in full),5.3,0.0,-3.3,0,0,9486.8,62100,14_closure_run.rst
12,final (routed with 0 router violations; threshold voltage ECO; sign-off in full),-9.4,-27.6,-2.6,0,0,9494.3,62159,15_second_closure_run.rst
13,final (run 12 route; ECO with a full new detailed route; SIGNOFF PASS in both configurations),10.3,0.0,0.1,0,0,9494.3,62159,16_eco_closure_run.rst
14,final (make signoff on a clean checkout; SIGNOFF PASS in both configurations; own checks pass),10.3,0.0,0.1,0,0,9494.3,62159,17_clean_checkout_signoff.rst
15,global route (tree step trials; trial 15e),-21.8,-191.0,-3.8,0,,9436.2,61488,18_tree_step_trials.rst
16,final (make signoff on a clean checkout; SIGNOFF FAIL in both configurations: slack, clocks, electrical, record; own utilization check fails),-30.3,-46.5,-2.2,0,0,9447.6,61770,19_reset_gate_run.rst
17,final (make signoff on a clean checkout; record failed on the old runs/signoff.csv; SIGNOFF PASS in both configurations on the renewed record; own utilization check fails),0.5,0.0,5.6,0,0,9450.6,61808,20_useful_skew_run.rst
