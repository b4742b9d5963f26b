run,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area
placement-first-netlist,7ba4ddb,placement (7_place),0.39,0.00,0.23,0.0994,not routed,3644301
clock-tree-trial-1,7ba4ddb,trial clock tree (8_cts),-6.39,-117.98,-0.31,0.0994,not routed,3644301
clock-tree-trial-2,eeeacfb,trial clock tree (8_cts),-2.18,-49.44,-0.08,0.0994,not routed,3644959
placement-fixed-drivers,fcdb0e7,placement (7_place),0.84,0.00,0.23,0.0997,not routed,3644101
clock-tree-trial-3,fcdb0e7,trial clock tree (8_cts),-1.30,-27.64,-0.06,0.0997,not routed,3644101
clock-tree-trial-4,f83edff,trial clock tree (8_cts),-2.24,-58.11,-0.35,0.1000,not routed,3645092
placement-queue-depth-16,f83edff,placement (7_place),1.24,0.00,0.24,0.0989,not routed,3603608
clock-tree-queue-depth-16,f83edff,trial clock tree (8_cts),-1.37,-11.75,-0.18,0.0989,not routed,3603608
clock-tree-own-trunk,7f68cbe,trial clock tree (8_cts),-4.37,-899.36,-6.72,0.0989,not routed,3603608
placement-east-region,68dac9f,placement (7_place),0.93,0.00,0.24,0.0986,not routed,3638041
clock-tree-east-region,68dac9f,trial clock tree (8_cts),-2.01,-9.85,-0.12,0.0986,not routed,3638041
clock-tree-builder-settings,8412b2d,clock tree (8_cts),-2.60,-17.46,-0.07,0.0984,not routed,3612945
route-east-region,8412b2d,global routing (10_global_route; held),-6.17,-1850.34,-2.39,225359,not routed,3618939
route-first-pass,8412b2d with uncommitted changes (route-first-pass.rst),GDS (final.gds),-0.437,-3.161,0.05,66,0,3606910
route-second-pass,5c1f1a5 with 0cc87e8,GDS (final.gds),0.164,0.00,-0.068,598,0,3598257
route-third-pass,74af9bf,GDS (final.gds),0.428,0.00,0.124,0,0,3604717
clock-tree-insertion,b7f2596,global route (10_global_route),0.16,0.00,0.13,1,not routed,3585640
release-first,fac723e,sign-off (whole run; GDS),0.422,0.00,0.087,0,0,3608313
release-second,8a6da78,sign-off (whole run; GDS),0.386,0.00,0.100,0,0,3610047
sram-input-slew,d2ef01c with the changes of its commit (sram-input-slew.rst),partial sign-off (parasitics; slack; electrical; GDS),0.072,0.00,0.000,0,0,3618898
antenna-eco-trial,c5d5b39 with the changes of e59f206 and 8ff95b3 (antenna-eco-trial.rst),finish (12_finish; trial with the router's antenna cure off),-0.11,-0.23,0.13,0,0,3625846
release-1.0,0f81290,sign-off (whole run; GDS; views),0.514,0.00,0.027,0,0,3615678
sram-slew-margin,4102bf1 (sram-input-slew.rst),partial sign-off (parasitics; slack; electrical; GDS),0.518,0.00,0.028,0,0,3615679
whole-990771d,990771d,sign-off (whole run; GDS; views),0.518,0.00,0.028,0,0,3615679
release-1.1,925ad76,sign-off (whole run; GDS; views),0.518,0.00,0.028,0,0,3615679
release-1.2,bb61392,sign-off (whole run; GDS; views),0.444,0.00,0.080,0,0,3646320
pclk-strip,35ba61e (clock-tree-pclk-strip.rst),partial sign-off (parasitics; slack; electrical; GDS),0.521,0.00,0.096,0,not run,3644833
retire-order-trial,6312457 with the tracker trial (retire-order-trial.rst),global route (10_global_route; held back),-1.24,-36.93,0.11,1,not routed,not recorded
release-1.3,6d9cc02,sign-off (whole run; GDS; views),0.521,0.00,0.096,0,0,3644833
release-1.4,63c936a,sign-off (whole run; GDS; views),0.512,0.00,0.105,0,0,3655377
shift-hold-none,fb984e9 with SHIFT_HOLD_MARGIN 0 (shift-hold-margin.rst),partial sign-off (slack; GDS),0.526,0.00,0.050,0,not run,3633662
release-1.5,6d786fb,sign-off (whole run; GDS; views),0.526,0.00,0.050,0,0,3633662
age-order-first,f8ef69a,global route (10_global_route; held back),0.12,0.00,0.14,1,not routed,not recorded
age-order-met1-cut,f8ef69a with ROUTE_ADJUST_MET1 0.10 (staging-rate-bound.rst),flow to GDS (12_finish),0.45,0.00,0.05,0,0,3627421
release-1.6-first,45eace9,sign-off (whole run; GDS; views),0.365,0.00,0.049,0,0,3627421
release-1.6,d86e0aa,sign-off (whole run; GDS; views),0.365,0.00,0.049,0,0,3627421
release-1.7,c194f39,sign-off (whole run; GDS; views),0.444,0.00,0.047,0,0,3632669
release-1.6-rebuilt,d86e0aa (clock-tree-routed-balance.rst),flow to GDS (12_finish),0.45,0.00,0.05,0,0,3627421
routed-balance-one-round,c194f39 with the routed pass on OpenROAD's arrivals in one round (clock-tree-routed-balance.rst),flow to GDS (12_finish),not recorded,not recorded,not recorded,0,not recorded,not recorded
routed-balance-two-rounds,5536a62 (clock-tree-routed-balance.rst),flow to GDS (12_finish),0.38,0.00,0.12,0,0,3634679
east-region-read-side,5536a62 with EAST_UNITS u_descq u_rdpath (clock-tree-routed-balance.rst),global route (10_global_route; held back),-1.27,-10.10,0.05,3985,not routed,3621914
strong-clk-gates,5536a62 with the clk gates made sdlclkp_4 after the tree builder (clock-tree-routed-balance.rst),flow to GDS (12_finish),0.30,0.00,0.12,0,0,3631922
east-region-queue,5536a62 with EAST_UNITS u_descq (clock-tree-routed-balance.rst),global route (10_global_route; held back),-0.41,-0.67,0.13,27,not routed,3623448
frozen-rtl-present-flow,2c54ded with rtl/ of d86e0aa (eco-apb-handshake.rst),flow to GDS (12_finish),0.38,0.00,0.07,0,0,3629120
read-side-boxes,2c54ded with u_regs and u_descq in boxes of release 1.6's placement (eco-apb-handshake.rst),global route (10_global_route; held back),-66.33,not read,not read,124016,not routed,not read
eco-apb-handshake,87d7920 (eco-apb-handshake.rst; release-1.9.rst),ECO on release 1.6's routed database to GDS (build/eco/flow/final),0.365,0.00,0.049,0,0,3627693
