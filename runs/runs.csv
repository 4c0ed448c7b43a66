date,run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,die_um,cell_area_um2,cells,utilization_pct,record
2026-12-25,linedata-first-cut,rqc_linedata,place,0.000,0.000,-0.006,-,-,241.920x68.040,4423.6,23015,46.2,2026-12-25-linedata-outline.rst
2026-12-25,linedata-sized,rqc_linedata,place,0.000,0.000,-0.006,-,-,241.920x68.850,4257.9,21780,43.6,2026-12-25-linedata-outline.rst
2026-12-25,top-placeholder-bank,rqc_top,place,-0.580,-20.456,-0.005,-,-,362.880x168.480,3826.5,27171,27.5,2026-12-25-top-setup-repair.rst
2026-12-25,top-placeholder-bank-repair,rqc_top,place,0.000,0.000,-0.004,-,-,362.880x168.480,3852.1,25986,27.7,2026-12-25-top-setup-repair.rst
2026-12-25,bank-depth40-first,rqc_bank,place,-0.010,-0.219,-0.009,-,-,135.216x134.460,8767.8,60403,51.7,2026-12-25-bank-first-placement.rst
2026-12-25,bank-depth40,rqc_bank,place,-0.001,-0.001,-0.009,-,-,135.216x134.460,8747.2,61865,51.6,2026-12-25-bank-first-placement.rst
2026-12-25,top-first,rqc_top,place,0.000,0.000,-0.005,-,-,551.664x222.750,3254.8,20686,11.0,2026-12-25-top-first-placement.rst
2026-12-25,final-bank,rqc_bank,place,0.000,0.000,-0.010,-,-,109.296x109.080,5405.7,37918,50.0,2026-12-25-all-levels-placed.rst
2026-12-25,final-linedata,rqc_linedata,place,0.000,0.000,-0.005,-,-,241.920x68.850,4243.3,21865,43.5,2026-12-25-all-levels-placed.rst
2026-12-25,final-top,rqc_top,place,0.000,0.000,-0.005,-,-,447.984x197.370,3366.4,21396,14.8,2026-12-25-all-levels-placed.rst
2026-12-25,bank-pins-0.096,rqc_bank,place,0.000,0.000,-0.011,-,-,107.568x110.160,5404.1,37640,50.3,2026-12-25-floorplan-spine-and-pins.rst
2026-12-25,top-spine-12um,rqc_top,place,0.000,0.000,-0.006,-,-,441.072x200.610,3476.2,22086,16.4,2026-12-25-floorplan-spine-and-pins.rst
2026-12-25,bank-first-route,rqc_bank,route,-0.038,-0.233,-0.005,0,300,107.136x109.620,5476.1,38465,51.5,2026-12-25-bank-first-route.rst
2026-12-25,linedata-cts-leaf,rqc_linedata,cts,0.000,0.000,-0.072,-,-,241.920x68.850,4771.2,26966,48.9,2026-12-25-linedata-first-pass.rst
2026-12-25,linedata-cts-sram-buffer,rqc_linedata,cts,0.000,0.000,0.008,-,-,241.920x68.850,5013.9,30740,51.3,2026-12-25-linedata-first-pass.rst
2026-12-25,linedata-route-sram-buffer,rqc_linedata,route,-0.193,-2.926,-0.026,0,52,241.920x68.850,5013.9,30740,51.3,2026-12-25-linedata-first-pass.rst
2026-12-25,linedata-cts-gate-chains,rqc_linedata,cts,0.000,0.000,0.011,-,-,241.920x68.850,4741.7,27471,48.6,2026-12-25-linedata-first-pass.rst
2026-12-25,linedata-final-gate-chains,rqc_linedata,final,0.000,0.000,0.012,0,49,241.920x68.850,4864.9,28263,49.8,2026-12-25-linedata-first-pass.rst
2026-12-25,linedata-signoff-slack,rqc_linedata,signoff,0.000,0.000,0.010,0,49,241.920x68.850,4864.9,28263,49.8,2026-12-25-linedata-signoff-slack.rst
2026-12-25,bank-depth24-final,rqc_bank,final,0.000,0.000,0.004,0,0,95.040x88.290,3718.7,25571,50.5,2026-12-25-bank-first-route.rst
2026-12-25,bank-depth24-signoff-slack,rqc_bank,signoff,0.000,0.000,0.003,0,0,95.040x88.290,3718.7,25571,50.5,2026-12-25-bank-first-route.rst
2026-12-25,ci-bdd981c-bank,rqc_bank,place,0.000,0.000,-0.010,-,-,95.040x88.020,3544.3,24295,48.3,2026-12-25-tracker-depth.rst
2026-12-25,ci-bdd981c-linedata,rqc_linedata,place,0.000,0.000,-0.006,-,-,241.920x68.850,4230.4,21611,43.3,2026-12-25-tracker-depth.rst
2026-12-25,ci-bdd981c-top,rqc_top,place,0.000,0.000,-0.005,-,-,390.960x177.930,3746.8,24850,20.6,2026-12-25-tracker-depth.rst
2026-12-25,ci-8ac0f7c-bank,rqc_bank,place,0.000,0.000,-0.010,-,-,95.040x88.290,3600.2,24568,48.9,2026-12-25-tracker-depth.rst
2026-12-25,ci-8ac0f7c-linedata,rqc_linedata,place,0.000,0.000,-0.006,-,-,241.920x68.850,4230.4,21611,43.3,2026-12-25-tracker-depth.rst
2026-12-25,ci-8ac0f7c-top,rqc_top,place,0.000,0.000,-0.005,-,-,391.824x177.930,3631.1,24771,19.9,2026-12-25-tracker-depth.rst
2026-12-25,top-first-global-route,rqc_top,route,-,-,-,22553,-,399.600x181.710,3796.6,25490,19.1,2026-12-25-top-spine-congestion.rst
2026-12-25,top-route-all-tracks,rqc_top,route,-,-,-,0,164066,409.968x186.570,-,-,-,2026-12-25-top-spine-congestion.rst
2026-12-25,top-route-quarter-in-hand,rqc_top,route,-,-,-,1108,3996,409.968x186.570,-,-,-,2026-12-25-top-spine-congestion.rst
2026-12-25,top-route-design-repair,rqc_top,route,-0.234,-15.931,0.005,1108,0,409.968x186.570,5984.6,48795,25.3,2026-12-25-first-full-pass.rst
2026-12-25,full-pass-bank,rqc_bank,final,0.045,0.000,0.011,0,0,99.792x83.970,3728.6,25430,50.8,2026-12-25-first-full-pass.rst
2026-12-25,full-pass-linedata,rqc_linedata,final,0.127,0.000,0.011,0,0,241.920x74.520,4783.4,27557,43.0,2026-12-25-first-full-pass.rst
2026-12-25,full-pass-top,rqc_top,final,0.026,0.000,0.008,0,0,409.968x186.570,4388.9,33088,18.6,2026-12-25-first-full-pass.rst
2026-12-25,flat-func-SS,rqc_top,flat,0.0183,0.000,0.0286,-,-,409.968x186.570,-,-,-,2026-12-25-first-full-pass.rst
2026-12-25,flat-func-TT,rqc_top,flat,0.1924,0.000,0.0137,-,-,409.968x186.570,-,-,-,2026-12-25-first-full-pass.rst
2026-12-25,flat-func-FF,rqc_top,flat,0.2973,0.000,0.0085,-,-,409.968x186.570,-,-,-,2026-12-25-first-full-pass.rst
2026-12-25,flat-shift-SS,rqc_top,flat,4.6650,0.000,0.0286,-,-,409.968x186.570,-,-,-,2026-12-25-first-full-pass.rst
2026-12-25,flat-shift-TT,rqc_top,flat,4.9401,0.000,0.0137,-,-,409.968x186.570,-,-,-,2026-12-25-first-full-pass.rst
2026-12-25,flat-shift-FF,rqc_top,flat,5.0926,0.000,0.0085,-,-,409.968x186.570,-,-,-,2026-12-25-first-full-pass.rst
2026-12-25,signoff-top,rqc_top,signoff,0.039,0.000,0.008,0,3970,409.968x186.570,4388.9,33088,18.6,2026-12-25-first-full-pass.rst
2026-12-25,signoff-bank,rqc_bank,signoff,0.055,0.000,0.013,0,0,99.792x83.970,3728.6,25430,50.8,2026-12-25-first-full-pass.rst
2026-12-25,signoff-linedata,rqc_linedata,signoff,0.127,0.000,0.010,0,0,241.920x74.520,4783.4,27557,43.0,2026-12-25-first-full-pass.rst
2026-12-25,top-stacks-abstract,rqc_top,signoff,-,-,-,0,0,409.968x186.570,-,-,-,2026-12-25-top-drc-lvs.rst
2026-12-25,linedata-r2-band,rqc_linedata_r2,route,-,-,-,17,-,241.920x70.470,4715.6,26448,46.4,2026-12-25-second-revision-linedata.rst
2026-12-25,linedata-r2-strip,rqc_linedata_r2,route,-,-,-,10,2788,241.920x70.470,-,-,-,2026-12-25-second-revision-linedata.rst
2026-12-25,linedata-r2-46,rqc_linedata_r2,route,-,-,-,0,1610,241.920x72.360,-,-,-,2026-12-25-second-revision-linedata.rst
2026-12-25,linedata-r2-noband,rqc_linedata_r2,final,0.065,0.000,0.010,0,0,241.920x70.470,4898.1,29040,48.2,2026-12-25-second-revision-linedata.rst
2026-12-25,bank-r2-56,rqc_bank_r2,final,0.033,0.000,0.010,0,0,99.792x77.760,3737.9,25620,55.5,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-first,rqc_top_r2,route,-0.480,-24.027,-0.044,58358,95766,409.968x171.450,3952.9,28016,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-second,rqc_top_r2,route,-0.529,-,-,3829,125989,409.968x171.450,-,-,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-third,rqc_top_r2,route,-0.529,-,-,0,98439,409.968x171.450,-,-,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-header-regions,rqc_top_r2,global,-0.474,-27.132,-0.039,3965,-,409.968x171.450,3965.5,28264,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-move-4.032,rqc_top_r2,global,-0.354,-10.341,-0.043,0,-,409.968x171.450,3944.5,28020,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-move-2.880,rqc_top_r2,global,-0.105,-3.354,-0.043,0,-,409.968x171.450,3897.0,27587,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-move-2.304,rqc_top_r2,global,-0.303,-6.079,-0.013,0,-,409.968x171.450,3862.6,27042,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-move-1.920,rqc_top_r2,route,0.040,0.000,0.007,0,46,409.968x171.450,4584.2,32868,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-move-1.920-adj25,rqc_top_r2,route,-,-,-,0,52,409.968x171.450,-,-,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-move-1.536,rqc_top_r2,route,-,-,-,0,200,409.968x171.450,-,-,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-move-1.152,rqc_top_r2,route,-,-,-,0,47,409.968x171.450,-,-,-,2026-12-25-second-revision-top.rst
2026-12-25,top-port-margins,rqc_top,final,0.014,0.000,0.013,0,0,409.968x186.570,4730.3,36323,20.0,2026-12-25-top-port-margins-and-held-nets.rst
2026-12-25,top-port-margins-flat-SS,rqc_top,flat,0.0141,0.000,0.0378,-,-,409.968x186.570,-,-,-,2026-12-25-top-port-margins-and-held-nets.rst
2026-12-25,top-port-margins-flat-FF,rqc_top,flat,0.2755,0.000,0.0114,-,-,409.968x186.570,-,-,-,2026-12-25-top-port-margins-and-held-nets.rst
2026-12-25,linedata-r2-eco,rqc_linedata_r2,final,0.068,0.000,0.010,0,0,241.920x70.470,-,-,48.2,2026-12-25-top-port-margins-and-held-nets.rst
2026-12-25,top-r2-bank-lift,rqc_top_r2,views,0.051,0.000,0.009,0,0,409.968x171.450,4593.7,33840,21.9,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-slew-eco,rqc_top_r2,views,0.051,0.000,0.009,0,0,409.968x171.450,4595.0,33856,21.9,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-layer-reserve-global,rqc_top_r2,global,-,-,-,0,-,409.968x171.450,3921.7,27903,-,2026-12-25-second-revision-top.rst
2026-12-25,top-r2-layer-reserve,rqc_top_r2,route,-0.283,-5.907,-0.035,0,73,409.968x171.450,3921.7,27903,-,2026-12-25-second-revision-top.rst
2026-12-25,top-m9-grid,rqc_top,signoff,0.037,0.000,0.009,0,0,409.968x186.570,4583.9,35630,-,2026-12-25-closure-signoff.rst
2026-12-25,top-r2-m9-grid,rqc_top_r2,signoff,0.072,0.000,0.009,0,0,409.968x171.450,4611.2,34995,-,2026-12-25-second-revision-top.rst
2026-12-26,clean-checkout-signoff,rqc_bank,signoff,0.043,0.000,0.012,0,0,-,3695.2,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,clean-checkout-signoff,rqc_linedata,signoff,0.112,0.000,0.011,0,0,-,4719.8,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,clean-checkout-signoff,rqc_top,signoff,0.037,0.000,0.009,0,0,-,4583.9,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,clean-checkout-signoff,rqc_bank_r2,signoff,0.046,0.000,0.010,0,0,-,3706.2,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,clean-checkout-signoff,rqc_linedata_r2,signoff,0.068,0.000,0.010,0,0,-,4839.9,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,clean-checkout-signoff,rqc_top_r2,signoff,0.072,0.000,0.009,0,0,-,4611.2,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,top-r2-spine-reserve-none,rqc_top_r2,global,-0.273,-,-,562,-,409.968x171.450,-,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,top-r2-spine-reserve-m2,rqc_top_r2,global,-0.224,-,-,3480,-,409.968x171.450,-,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,top-r2-spine-reserve-all-0.30,rqc_top_r2,global,-0.338,-,-,17436,-,409.968x171.450,-,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,top-r2-spine-reserve-all-0.22,rqc_top_r2,global,-0.295,-,-,10877,-,409.968x171.450,-,-,-,2026-12-26-clean-checkout-signoff.rst
2026-12-26,handoff-plain-sta,rqc_top,final,-,-,-,-,-,409.968x186.570,4583.9,32374,-,2026-12-26-handoff-plain-sta.rst
2026-12-26,handoff-plain-sta,rqc_top_r2,final,-,-,-,-,-,409.968x171.450,4611.2,32075,-,2026-12-26-handoff-plain-sta.rst
2026-12-26,recovery-bank,rqc_bank,final,0.059,0.000,0.008,-,0,99.792x83.970,3679.9,24289,50.6,2026-12-26-buffer-recovery-first-layouts.rst
2026-12-26,recovery-linedata,rqc_linedata,final,0.115,0.000,0.011,-,0,241.920x74.520,4641.8,23777,42.3,2026-12-26-buffer-recovery-first-layouts.rst
2026-12-26,recovery-top,rqc_top,final,0.126,0.000,0.012,-,0,409.968x186.570,3732.9,23735,17.4,2026-12-26-buffer-recovery-first-layouts.rst
2026-12-26,recovery-top-m5-estimates,rqc_top,final,0.020,0.000,0.009,-,-,409.968x186.570,4086.3,26474,-,2026-12-26-buffer-recovery-first-layouts.rst
2026-12-26,recovery-bank-r2,rqc_bank_r2,final,0.049,0.000,0.014,-,0,99.792x77.760,3667.1,24175,54.9,2026-12-26-buffer-recovery-first-layouts.rst
2026-12-26,recovery-linedata-r2,rqc_linedata_r2,final,0.071,0.000,0.008,-,0,241.920x70.470,4714.2,24956,47.0,2026-12-26-buffer-recovery-first-layouts.rst
2026-12-26,recovery-top-r2,rqc_top_r2,final,0.020,0.000,0.007,-,0,409.968x171.450,3915.3,25630,20.7,2026-12-26-buffer-recovery-first-layouts.rst
2026-12-26,recovery-top-hold-margin-0,rqc_top,final,0.095,0.000,0.010,-,-,409.968x186.570,-,22944,-,2026-12-26-buffer-recovery-first-layouts.rst
2026-12-26,recovery-top-no-cts-hold,rqc_top,final,0.080,0.000,0.011,-,-,409.968x186.570,-,23174,-,2026-12-26-buffer-recovery-first-layouts.rst
2026-12-26,recovery-build3-top-margin-0,rqc_top,final,0.014,0.000,0.000,-,-,409.968x186.570,-,21352,-,2026-12-26-buffer-recovery-second-layouts.rst
2026-12-26,recovery-build3-top-margin-0,rqc_top_r2,final,0.025,0.000,0.001,-,-,409.968x171.450,-,22904,-,2026-12-26-buffer-recovery-second-layouts.rst
2026-12-26,recovery-build4,rqc_top,final,0.030,0.000,0.005,-,-,409.968x186.570,3571.8,21375,-,2026-12-26-buffer-recovery-second-layouts.rst
2026-12-26,recovery-build4,rqc_top_r2,final,0.025,0.000,0.005,-,-,409.968x171.450,3706.2,22973,-,2026-12-26-buffer-recovery-second-layouts.rst
2026-12-26,release-1.1,rqc_bank,final,0.044,0.000,0.005,-,0,99.792x83.970,3659.9,24061,50.3,2026-12-26-release-1.1-signoff.rst
2026-12-26,release-1.1,rqc_linedata,final,0.130,0.000,0.009,-,0,241.920x74.520,4639.7,23799,42.3,2026-12-26-release-1.1-signoff.rst
2026-12-26,release-1.1,rqc_top,final,0.066,0.000,0.005,-,0,409.968x186.570,3666.9,22618,17.1,2026-12-26-release-1.1-signoff.rst
2026-12-26,release-1.1,rqc_bank_r2,final,0.033,0.000,0.002,-,0,99.792x77.760,3656.4,24040,54.7,2026-12-26-release-1.1-signoff.rst
2026-12-26,release-1.1,rqc_linedata_r2,final,0.084,0.000,0.007,-,0,241.920x70.470,4703.7,24918,46.9,2026-12-26-release-1.1-signoff.rst
2026-12-26,release-1.1,rqc_top_r2,final,0.037,0.000,0.004,-,0,409.968x171.450,3718.2,23260,19.7,2026-12-26-release-1.1-signoff.rst
2026-12-26,top-tree-leaves,rqc_top,cts,0.091,0.000,0.005,-,-,409.968x186.570,-,25247,15.6,2026-12-26-top-clock-tree-leaves.rst
2026-12-26,top-tree-leaves,rqc_top_r2,cts,0.076,0.000,0.005,-,-,409.968x171.450,-,26055,18.2,2026-12-26-top-clock-tree-leaves.rst
2026-12-26,top-tree-leaves-closing,rqc_top,final,0.059,0.000,0.005,-,0,409.968x186.570,3601.3,22022,16.8,2026-12-26-top-clock-tree-leaves.rst
2026-12-26,top-tree-leaves-closing,rqc_top_r2,final,0.018,0.000,0.006,-,0,409.968x171.450,3709.2,23217,19.7,2026-12-26-top-clock-tree-leaves.rst
2026-12-27,r2-top-density-0.30,rqc_top_r2,route,-0.296,-13.479,-0.034,10772,1882,409.968x171.450,-,26886,18.5,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,r2-top-held-partition-inputs,rqc_top_r2,global,-0.324,-,-,10183,-,409.968x171.450,-,26667,18.4,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,r2-top-east-channel,rqc_top_r2,route,-0.381,-,-,34150,85666,409.968x171.450,-,27213,18.7,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,r2-top-density-0.35,rqc_top_r2,route,-0.366,-,-,12466,12766,409.968x171.450,-,27212,-,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,r2-top-adjustment-0.10,rqc_top_r2,route,-0.314,-,-,2921,1717,409.968x171.450,-,26886,18.5,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,r2-top-density-0.26,rqc_top_r2,route,0.002,0.000,0.005,12307,0,409.968x171.450,3998.3,28522,19.2,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,release-1.2-closing,rqc_bank,signoff,0.053,0.000,0.005,-,0,99.792x83.970,3694.9,24313,50.8,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,release-1.2-closing,rqc_linedata,signoff,0.132,0.000,0.008,-,0,241.920x74.520,4639.7,23799,42.3,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,release-1.2-closing,rqc_bank_r2,signoff,0.054,0.000,0.003,-,0,99.792x78.030,3692.2,24358,55.0,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,release-1.2-closing,rqc_linedata_r2,signoff,0.086,0.000,0.007,-,0,241.920x70.470,4703.7,24918,46.9,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,release-1.2-closing,rqc_top,signoff,0.104,0.000,0.004,-,0,409.968x186.570,3652.8,22615,17.1,2026-12-27-issue-stage-and-throughput.rst
2026-12-27,release-1.2-closing,rqc_top_r2,signoff,0.024,0.000,0.004,-,0,409.968x171.450,3753.5,23666,20.0,2026-12-27-issue-stage-and-throughput.rst
