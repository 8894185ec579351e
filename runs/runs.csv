run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,eeec4b1,hiz_slice,synthesis,-0.080,-5.384,,,,5882.0,31071
synth-1,eeec4b1,hiz_cluster,synthesis,-0.209,-66.829,,,,9307.2,26603
synth-1-gating,eeec4b1,hiz_slice,synthesis,-0.083,-8.592,,,,5483.0,25492
synth-1-gating,eeec4b1,hiz_cluster,synthesis,-0.193,-48.948,,,,8989.4,22810
place-slice-1,7e333e8,hiz_slice,placement,0.000,0.000,-0.010,2438,,6665.3,34320
place-cluster-1,7e333e8,hiz_cluster,placement,-0.306,-12.554,-0.006,,,10463.1,
place-cluster-2,7e333e8,hiz_cluster,placement,-0.109,-0.871,-0.006,13979,,10411.8,
place-cluster-3,7e333e8,hiz_cluster,placement,-0.063,-1.309,-0.005,1916,,10399.6,
place-cluster-4,7e333e8,hiz_cluster,placement,-0.041,-0.153,-0.006,1756,,10397.9,31897
place-cluster-4-seed2,7e333e8,hiz_cluster,placement,-0.224,-9.358,-0.006,1399,,10395.9,31960
place-cluster-4-seed3,7e333e8,hiz_cluster,placement,-0.032,-0.096,-0.005,1945,,10390.7,31843
place-cluster-5,eeec4b1,hiz_cluster,placement,-0.051,-0.211,-0.006,1552,,10355.5,31366
place-cluster-5-seed2,eeec4b1,hiz_cluster,placement,-0.015,-0.031,-0.005,2303,,10360.3,31434
place-cluster-5-seed3,eeec4b1,hiz_cluster,placement,0.000,0.000,-0.005,1306,,10372.9,31576
synth-2,eeec4b1,hiz_slice,synthesis,-0.058,-4.981,,,,5833.3,31148
route-slice-1,f3dc7d4,hiz_slice,detailed route,,,,0,684,,
route-slice-2,f3dc7d4,hiz_slice,detailed route,0.000,0.000,0.009,0,0,5582.3,25287
cts-slice-1,f3dc7d4,hiz_slice,clock tree,0.000,0.000,0.010,,,6313.8,28752
signoff-slice-1,f3dc7d4,hiz_slice,sign-off slack electrical clocks,0.000,0.000,0.009,,0,5582.3,25287
signoff-slice-2,20b2262,hiz_slice,sign-off slack electrical clocks,0.000,0.000,0.010,,0,5551.5,25584
cts-cluster-1,20b2262,hiz_cluster,clock tree,-0.068,-2.537,-0.212,,,49453.5,30310
cts-cluster-2,20b2262,hiz_cluster,clock tree,0.000,0.000,0.010,,,49222.1,27762
route-cluster-1,20b2262,hiz_cluster,detailed route,0.000,0.000,0.012,0,0,50052.1,37913
route-cluster-3,c99699f,hiz_cluster,detailed route,-0.001,-0.001,0.007,0,0,49647.0,35098
layout-slice-1,c99699f,hiz_slice,placement,0.000,0.000,0.005,0,,5397.7,24119
layout-slice-1,c99699f,hiz_slice,clock tree,0.000,0.000,-0.043,,,5420.8,24059
layout-slice-1,c99699f,hiz_slice,global route,0.000,0.000,0.011,0,,5486.6,25140
layout-slice-1,c99699f,hiz_slice,detailed route,0.000,0.000,0.007,0,0,5486.6,25140
layout-cluster-1,c99699f,hiz_cluster,placement,-0.019,-0.037,0.010,0,,48796.2,24128
layout-cluster-1,c99699f,hiz_cluster,clock tree,0.000,0.000,-0.060,,,48800.4,23569
layout-cluster-1,c99699f,hiz_cluster,global route,0.000,0.000,0.011,0,,49557.5,34050
layout-cluster-1,c99699f,hiz_cluster,detailed route,0.000,0.000,0.011,0,0,49568.2,34224
layout-cluster-1,c99699f,hiz_cluster,sign-off slack electrical,0.000,0.000,0.011,,0,49568.2,34224
layout-slice-2,ade7560,hiz_slice,placement,0.000,0.000,0.005,0,,5397.7,24119
layout-slice-2,ade7560,hiz_slice,clock tree,0.000,0.000,-0.043,,,5420.8,24059
layout-slice-2,ade7560,hiz_slice,global route,0.000,0.000,0.011,0,,5469.7,24942
layout-slice-2,ade7560,hiz_slice,detailed route,0.000,0.000,0.002,0,0,5469.7,24942
layout-cluster-2,ade7560,hiz_cluster,placement,-0.014,-0.021,0.009,0,,48787.2,23920
layout-cluster-2,ade7560,hiz_cluster,clock tree,0.000,0.000,-0.066,,,48808.8,23345
layout-cluster-2,ade7560,hiz_cluster,global route,0.000,0.000,0.010,0,,49533.9,33148
layout-cluster-2,ade7560,hiz_cluster,detailed route,0.000,0.000,0.009,0,0,49533.9,33148
layout-slice-2,ade7560,hiz_slice,sign-off slack electrical clocks,0.000,0.000,0.009,,0,5469.7,24942
layout-cluster-2,ade7560,hiz_cluster,sign-off slack electrical clocks,0.000,0.000,0.007,,0,49533.9,33148
signoff-slice-full-1,c20861d,hiz_slice,sign-off,0.000,0.000,0.009,0,0,4065.2,24942
signoff-cluster-layout-1,c20861d,hiz_cluster,sign-off layout groups,0.000,0.000,0.007,0,0,4802.4,33148
flat-timing-1,c20861d,hiz_cluster,flat timing,0.000,0.000,-0.002,,,,
signoff-cluster-ir-1,c20861d,hiz_cluster,sign-off ir,,,,,,,
signoff-slice-mutants-1,49deb98,hiz_slice,sign-off mutants,,,,,,,
ci-clean-1,e9fc76f,both,ci through slice placement,,,,,,,
layout-slice-3,13889db+,hiz_slice,detailed route,0.000,0.000,0.002,0,0,5466.3,24499
layout-cluster-3,13889db+,hiz_cluster,detailed route,0.000,0.000,0.004,0,0,4777.6,33253
signoff-slice-ir-2,13889db+,hiz_slice,sign-off power ir,,,,,,,
signoff-cluster-ir-2,13889db+,hiz_cluster,sign-off power ir,,,,,,,
bench-retire-1,80c5d43,both,bench,,,,,,,
bench-retire-3,b4ddd5b,both,bench,,,,,,,
layout-slice-4,3c2baaa,hiz_slice,placement,0.000,0.000,0.005,0,,5495.9,25237
layout-slice-4,3c2baaa,hiz_slice,global route,0.000,0.000,0.011,0,,5495.9,25237
layout-slice-4,3c2baaa,hiz_slice,detailed route,0.000,0.000,0.004,0,0,5495.9,25237
layout-cluster-4,3c2baaa,hiz_cluster,placement,-0.018,-0.034,0.010,0,,51398.7,34004
layout-cluster-4,3c2baaa,hiz_cluster,global route,-0.124,-0.581,0.010,0,,51398.7,34004
layout-cluster-4,3c2baaa,hiz_cluster,detailed route,0.000,0.000,0.010,0,0,51443.1,34756
flat-timing-2,3c2baaa,hiz_cluster,flat timing,0.009,0.000,-0.067,,,,
flat-timing-3,3c2baaa,hiz_cluster,flat timing between registers,0.009,0.000,0.011,,,,
power-ratios-1,3c2baaa,hiz_cluster,power ratios,,,,,,,
signoff-slice-full-2,3c2baaa,hiz_slice,sign-off,0.000,0.000,0.006,0,0,4091.4,25237
mut-slice-2,1084f1b,hiz_slice,sign-off bench mutants,,,,,,,
mut-slice-3,56ac1eb,hiz_slice,sign-off bench mutants,,,,,,,
signoff-cluster-full-1,f436743,hiz_cluster,sign-off,0.000,0.000,0.010,0,0,4919.5,34756
mut-top-1,56ac1eb,hiz_cluster,sign-off bench mutants,,,,,,,
signoff-slice-full-3,c458d8d,hiz_slice,sign-off recorded,0.000,0.000,0.006,0,0,4091.4,25237
mut-slice-4,fa4da32,hiz_slice,sign-off bench mutants,,,,,,,
mut-top-2,fa4da32,hiz_cluster,sign-off bench mutants,,,,,,,
layout-slice-9,31f15c6,hiz_slice,detailed route,0.000,0.000,0.006,0,0,5472.4,24829
layout-cluster-13,31f15c6,hiz_cluster,detailed route,0.000,0.000,0.006,0,0,50847.0,27199
pre-cluster-1,31f15c6,hiz_cluster,sign-off timing and layout checks,0.000,0.000,0.002,0,,4323.5,27199
layout-slice-10,b2a8938,hiz_slice,detailed route,0.000,0.000,0.005,0,0,5449.6,24487
layout-cluster-15,e8eda31,hiz_cluster,detailed route,0.000,0.000,0.010,0,0,50911.5,27587
flat-timing-7,e8eda31,hiz_cluster,flat timing with ports,0.025,0.000,0.002,,,,
power-ratios-2,e8eda31,hiz_cluster,power ratios,,,,,,,
scan-shift-2,e8eda31,both,scan shift,,,,,,,
signoff-slice-full-4,b2a8938,hiz_slice,sign-off recorded,0.000,0.000,0.004,0,0,4045.1,24487
signoff-cluster-full-2,9cd1640,hiz_cluster,sign-off recorded,0.000,0.000,0.002,0,0,4387.9,27587
views-1,2873885,hiz_slice,timing views against the routed slice,,,,,,,
power-ratios-3,1080ea0,hiz_cluster,power ratios with macro enables,,,,,,,
power-ratios-4,2873885,hiz_cluster,power ratios with macro enables,,,,,,,
clock-latency-1,2873885,hiz_cluster,clock insertion delay SS TT FF,,,,,,,
handoff-1,2873885,both,hand-off views and model check,,,,,,,
model-long-1,2873885,model,two-entry pipeline model,,,,,,,
bench-order-1,2873885,both,bench with the retire-order check,,,,,,,
make-signoff-1,1080ea0,hiz_slice,make signoff,0.000,0.000,0.004,0,0,4045.1,24487
make-signoff-1,1080ea0,hiz_cluster,make signoff,0.000,0.000,0.002,0,0,4387.9,27587
release-slice-1,1080ea0,hiz_slice,release,0.000,0.000,0.004,0,0,4045.1,24487
release-cluster-1,1080ea0,hiz_cluster,release,0.000,0.000,0.002,0,0,4387.9,27587
summary-figures-1,2873885,both,IR per rail and Vt mix,,,,,,,
record-power-1,1080ea0,hiz_cluster,power record renewed,,,,,,,
release-cluster-2,916ce46,hiz_cluster,release,0.000,0.000,0.002,0,0,4387.9,27587
ci-idle-1,916ce46,both,CI on an idle machine,,,,,,,
ci-idle-2,fcdef27,both,CI on an idle machine,,,,,,,
make-signoff-3,fcdef27,hiz_slice,make signoff,0.000,0.000,0.004,0,0,4045.1,24487
make-signoff-3,fcdef27,hiz_cluster,make signoff,0.000,0.000,0.002,0,0,4387.9,27587
views-2,eb14196,hiz_slice,timing views against the routed slice,,,,,,,
layout-cluster-16,eb14196,hiz_cluster,detailed route,0.000,0.000,0.010,0,0,50952.2,28756
clock-latency-2,eb14196,hiz_cluster,clock insertion delay SS TT FF,,,,,,,
flat-timing-8,eb14196,hiz_cluster,flat timing with ports,0.035,0.000,0.005,,,,
layout-cluster-17,8e7962f,hiz_cluster,detailed route,0.000,0.000,0.010,0,0,50867.3,27305
clock-latency-3,8e7962f,hiz_cluster,clock insertion delay SS TT FF,,,,,,,
flat-timing-9,8e7962f,hiz_cluster,flat timing with ports,0.036,0.000,0.005,,,,
signoff-slice-full-5,8e7962f,hiz_slice,sign-off,0.000,0.000,0.004,0,0,4045.1,24487
signoff-cluster-full-3,8e7962f,hiz_cluster,sign-off recorded,0.000,0.000,0.006,0,0,4343.7,27305
make-signoff-4,5d76208,hiz_slice,make signoff,0.000,0.000,0.004,0,0,4045.1,24487
make-signoff-4,5d76208,hiz_cluster,make signoff,0.000,0.000,0.006,0,0,4343.7,27305
scan-shift-3,5d76208,both,scan shift,,,,,,,
flat-timing-10,5d76208,hiz_cluster,flat timing with ports,0.036,0.000,0.005,,,,
power-ratios-5,5d76208,hiz_cluster,power ratios with macro enables,,,,,,,
handoff-2,5d76208,both,hand-off views and model check,,,,,,,
summary-figures-2,5d76208,both,IR per rail and Vt mix,,,,,,,
clock-latency-4,5d76208,hiz_cluster,clock insertion delay SS TT FF,,,,,,,
ci-idle-3,b480a5c,both,CI on an idle machine,,,,,,,
repair-census-1,5d76208,hiz_cluster,repair cells by net,,,,,,,27305
handoff-sdc-1,d5de82c,both,standalone hand-off SDC and its check,,,,,,,
handoff-sdc-2,d5de82c,hiz_cluster,hand-off SDC one a corner,,,,,,,
rel10-build-1,916ce46,both,release 1.0 rebuilt from its commit,,,,,,,
repair-census-2,25c264a,both,repair cells by net,,,,,,,23199
clock-latency-5,25c264a,hiz_cluster,clock insertion delay SS TT FF,,,,,,,
record-slice-1,25c264a,hiz_slice,whole sign-off with --record,0.052,,0.004,0,0,4075.4,23984
record-cluster-1,25c264a,hiz_cluster,whole sign-off with --record,0.071,,0.001,0,0,4022.4,23199
clock-latency-6,916ce46,hiz_cluster,clock insertion delay SS TT FF of release 1.0,,,,,,,
ci-5,05113a2,both,CI beside make-signoff-5,,,,,,,
make-signoff-5,05113a2,both,make signoff from a clean checkout,0.071,,0.001,0,0,4022.4,23199
scan-shift-4,05113a2,both,scan shift simulation,,,,,,,
flat-timing-11,05113a2,both,flat timing SS and FF,0.043,,0.006,,,,
power-ratios-6,05113a2,both,power ratios,,,,,,,
handoff-3,05113a2,both,hand-off with model and SDC checks,,,,,,,
release-slice-2,05113a2,hiz_slice,whole sign-off --release,0.052,,0.004,0,0,4075.4,23984
release-cluster-3,05113a2,hiz_cluster,whole sign-off --release,0.071,,0.001,0,0,4022.4,23199
summary-figures-3,05113a2,both,IR per rail and Vt mix,,,,,,,
ci-idle-4,05113a2,both,CI on an idle machine,,,,,,,
crosstalk-1,05113a2,hiz_cluster,crosstalk at SS and FF coupled (plain 0.076/-0.001),-0.131,-6.207,-0.037,,,,
crosstalk-1,05113a2,hiz_slice,crosstalk at SS and FF coupled (plain 0.032/0.022),-0.087,-42.034,-0.033,,,,
power-breakdown-1,05113a2,both,full-load power by unit group and Vt,,,,,,,
power-breakdown-2,5d76208,both,full-load power by unit group and Vt of make-signoff-4,,,,,,,
hold-1,05113a2,hiz_cluster,port hold with one mode and with a mode a corner on release 1.1,,,,,,,
trial-coupled-repair,dfe7613,both,trial: repair on the coupled reading with the noise cures on (coupled top SS setup +0.003 FF hold -0.012),,,,0,0,,29327
trial-double-spacing,a0beaad,hiz_cluster,trial: double spacing on 1565 long nets over the blocks (before ECO; ECO reroute failed),0.017,,-0.014,0,,,24469
crosstalk-2,a739c08,both,coupled reading of release 1.1 and three attempts,,,,,,,
q-cluster-2,a0beaad,hiz_cluster,sign-off slack electrical clocks,0.071,,0.001,,,,23708
power-lvt-1,a739c08,both,power ratios with the slice's clock tree in LVT,,,,,,,24410
power-ratios-7,96a3a84,both,power ratios,,,,,,,23417
q-cluster-3,96a3a84,hiz_cluster,sign-off slack electrical,0.070,,0.001,,,,23417
q-cluster-4,212d35a,hiz_cluster,sign-off slack,0.055,,-0.001,,,,23561
rel11-build-1,05113a2,both,release 1.1 rebuilt from its commit,,,,,,,
record-slice-3,ce97e55,hiz_slice,whole sign-off with --record,0.055,,0.005,0,0,4075.9,24027
record-cluster-3,ce97e55,hiz_cluster,whole sign-off with --record,0.069,,0.002,0,0,4049.7,23588
summary-figures-4,ce97e55,both,IR per rail and Vt mix,,,,,,,
crosstalk-3,ce97e55,both,coupled reading of release 1.2 (top -0.197 setup; slice -0.122),,,,,,,
power-ratios-8,ce97e55,both,power ratios on release 1.2 (33.62 mW),,,,,,,
clock-latency-7,ce97e55,hiz_cluster,clock insertion delays at SS TT FF,,,,,,,
ci-6,5e60e02,both,CI beside make-signoff-6 (1105 s),,,,,,,
handoff-4,5e60e02,both,hand-off with model check and SDC check,,,,,,,
make-signoff-6,5e60e02,both,make signoff from a clean checkout,0.069,,0.002,0,0,4049.7,23588
scan-shift-5,5e60e02,both,scan chains shift on the routed netlists,,,,,,,
flat-timing-12,5e60e02,both,flat timing across the hierarchy at SS and FF,0.048,,0.006,,,,
release-slice-3,5e60e02,hiz_slice,whole sign-off --release,0.055,,0.005,0,0,4075.9,24027
release-cluster-4,5e60e02,hiz_cluster,whole sign-off --release,0.069,,0.002,0,0,4049.7,23588
power-ratios-9,5e60e02,both,power ratios in make-signoff-6 (33.62 mW),,,,,,,
signoff-slice-full-5,af1d153,hiz_slice,whole sign-off with the new size limit,0.055,,0.005,0,0,4075.9,24027
record-cluster-4,7e17724,hiz_cluster,whole sign-off with --record on the mended top (superseded),0.063,,0.004,0,0,4248.2,24393
record-cluster-5,a8b9692,hiz_cluster,whole sign-off with --record and the new bench (superseded),0.063,,0.004,0,0,4248.2,24393
signoff-slice-full-6,a8b9692,hiz_slice,whole sign-off with the new bench,0.055,,0.005,0,0,4075.9,24027
bal-4,61cdd17,hiz_cluster,layout with the ECO stage's routed balance (3.8/5.6 ps view against flat),0.057,,0.006,0,0,,24189
record-cluster-6,61cdd17,hiz_cluster,whole sign-off with --record,0.069,,0.003,0,0,4235.1,24189
scan-shift-6,61cdd17,both,scan chains shift on the routed netlists,,,,,,,
flat-timing-13,61cdd17,both,flat timing across the hierarchy at SS and FF,0.048,,0.006,,,,
power-ratios-10,61cdd17,both,power ratios on the new top (33.83 mW),,,,,,,
clock-latency-8,61cdd17,hiz_cluster,clock insertion delays at SS TT FF,,,,,,,
summary-figures-5,61cdd17,both,IR per rail and Vt mix,,,,,,,
crosstalk-4,61cdd17,both,coupled reading of the new top (top -0.251 setup; slice -0.122),,,,,,,
repair-census-3,61cdd17,both,repair cells by net (top 1302 slew 1414 timing),,,,,,,
power-breakdown-3,61cdd17,both,full-load power by unit group and Vt,,,,,,,
make-signoff-7,09cdb19,both,make signoff from a clean checkout,0.069,,0.003,0,0,4235.1,24189
scan-shift-7,09cdb19,both,scan chains shift on the routed netlists,,,,,,,
flat-timing-14,09cdb19,both,flat timing across the hierarchy at SS and FF,0.048,,0.006,,,,
power-ratios-11,09cdb19,both,power ratios in make-signoff-7 (33.83 mW),,,,,,,
ci-7,09cdb19,both,CI beside make-signoff-7 (432 s),,,,,,,
handoff-5,09cdb19,both,hand-off with model check and SDC check,,,,,,,
release-slice-4,09cdb19,hiz_slice,whole sign-off --release,0.055,,0.005,0,0,4075.9,24027
release-cluster-5,09cdb19,hiz_cluster,whole sign-off --release,0.069,,0.003,0,0,4235.1,24189
queue-gates-1,435d3ba,hiz_cluster,layout with the entry gates only (coupled -357/-38/-34 ps),0.054,,0.006,0,0,4226.7,24024
queue-gates-2,435d3ba,hiz_cluster,ECO coupled round with a hold margin of -10 (1100 hold buffers),0.031,,0.006,0,0,4265.2,24657
queue-gates-3,435d3ba,hiz_cluster,coupled leakage swaps and a hold margin of -15,0.030,,0.006,0,0,4265.4,24659
queue-gates-4,773c0ba,hiz_cluster,floors in the clock uncertainty (-50 and -15),0.049,,0.006,0,0,4236.5,24182
queue-gates-5,773c0ba,hiz_cluster,hold floor -20,,,,0,0,4230.8,24098
queue-gates-6,07c0241,hiz_cluster,32 register bits a clock gate,0.063,,0.005,0,0,4185.3,23967
queue-gates-7,07c0241,hiz_cluster,and placement density 0.7 (not kept),0.048,,0.006,0,0,4168.6,23700
rel12-build-1,5e60e02,both,release 1.2 rebuilt byte for byte (top GDS 1769cc1f),,,,,,,23588
crosstalk-5,5e60e02,both,coupled reading of release 1.2 again (top -0.197),,,,,,,
repair-census-4,5e60e02,both,repair cells of release 1.2 (top 1180 slew 1435 timing),,,,,,,
repair-census-5,09cdb19,both,repair cells of release 1.3 (top 1302 slew 1414 timing),,,,,,,
power-ratios-12,5e60e02,both,power of release 1.2 with the new bench build (33.672 mW),,,,,,,
power-ratios-13,09cdb19,both,power of release 1.3 with the new bench build (33.883 mW),,,,,,,
crosstalk-6,07c0241,both,coupled reading (top -0.066/-0.019/-0.021; slice -0.122),,,,,,,
repair-census-6,07c0241,both,repair cells by net (top 1478 slew 940 timing),,,,,,,
clock-latency-9,07c0241,hiz_cluster,clock insertion delays at SS TT FF,,,,,,,
power-ratios-14,07c0241,both,power ratios (33.374 mW),,,,,,,
power-breakdown-4,07c0241,both,full-load power by unit group and Vt,,,,,,,
record-cluster-7,07c0241,hiz_cluster,whole sign-off with --record (levels failed: slice sign-off older than the RTL),0.073,,0.002,0,0,4185.3,23967
bench-gates-1,435d3ba,both,make bench with the entry gates in the gate check (15 of 15 pass),,,,,,,
mutg-1,435d3ba,both,make bench on a mutant without the not-full term (15 of 15 pass: survives),,,,,,,
mutg-2,435d3ba,both,make bench on a mutant without the write-pointer term (14 of 15 fail),,,,,,,
equiv-cluster-8,07c0241,hiz_cluster,top synthesis equal to the RTL (eqcheck),,,,,,,
make-signoff-8,f38e7a5,both,make signoff from a clean checkout (sign-off PASS; own flat-timing check failed),0.073,,0.002,0,0,4185.3,23967
scan-shift-8,f38e7a5,both,scan chains shift on the routed netlists,,,,,,,
flat-timing-15,f38e7a5,both,flat timing met; the top's view 8.01 ps optimistic at FF (limit 8): failed,0.048,,0.006,,,,
power-ratios-15,f38e7a5,both,power ratios in make-signoff-8 (33.374 mW),,,,,,,
summary-figures-6,f38e7a5,both,IR per rail and Vt mix,,,,,,,
ci-8,f38e7a5,both,CI beside make-signoff-8 (453 s),,,,,,,
handoff-6,f38e7a5,both,hand-off with model check and SDC check,,,,,,,
release-slice-5,f38e7a5,hiz_slice,whole sign-off --release,0.055,,0.005,0,0,4075.9,24027
release-cluster-6,f38e7a5,hiz_cluster,whole sign-off --release,0.073,,0.002,0,0,4185.3,23967
queue-gates-8,63e2b4c,hiz_cluster,global-route setup repair with -few_cells (not kept),0.078,,0.006,0,0,4188.8,23851
queue-gates-9,63e2b4c,hiz_cluster,clock-balance tolerance 2 ps (not kept; own view check 10.0 ps at SS),0.072,,0.006,0,0,4143.6,23538
queue-gates-10,63e2b4c,hiz_cluster,global-route setup repair without buffering (not kept),0.068,,0.005,0,0,4174.4,24124
queue-gates-11,b5b61b7,hiz_cluster,slew buffers to larger drivers (sign-off clock check failed: 6 pins 67.9 ps at TT),0.078,,0.006,0,0,4120.0,23184
record-cluster-8,b5b61b7,hiz_cluster,sign-off with --record on queue-gates-11 (stopped after clocks failed),,,,,,,
queue-gates-12,b5b61b7,hiz_cluster,registers kept at their size (not kept),0.077,,0.006,0,0,4159.0,23991
queue-gates-13,b5b61b7,hiz_cluster,larger registers within the tree's slowest clock edge (rejected none; same as -11),0.078,,0.006,0,0,4120.0,23184
queue-gates-14,7c3062e,hiz_cluster,clock leaves of larger registers take larger drivers (clocks: 1 pin 68.1 ps at TT),0.080,,0.006,0,0,4144.1,23479
queue-gates-15,360558a,hiz_cluster,ECO clock leaves over 70 ps at SS (clocks: 1 pin 60.8 ps at TT),0.080,,0.006,0,0,4144.2,23479
queue-gates-16,8c5a126,hiz_cluster,ECO clock leaves over 63 ps at SS ahead of the repair rounds (kept),0.080,,0.006,0,0,4144.2,23477
clocks-check-3,8c5a126,hiz_cluster,sign-off clocks slack electrical only (pass),0.087,,0.004,,,,
slice-full-7,b5b61b7,hiz_slice,whole sign-off (SIGNOFF PASS; slice GDS unchanged),0.055,,0.005,0,0,4075.9,24027
record-cluster-9,8c5a126,hiz_cluster,whole sign-off with --record (SIGNOFF PASS; levels among them),0.087,,0.004,0,0,4144.2,23477
flat-timing-16,8c5a126,both,flat timing met; the top's view 6.4 ps at SS and 3.5 ps at FF (limit 8),0.048,,0.006,,,,
repair-census-7,8c5a126,both,repair cells by net (top 1176 slew 939 timing),,,,,,,
power-ratios-16,8c5a126,both,power ratios (33.309 mW),,,,,,,
crosstalk-7,8c5a126,both,coupled reading (top -0.088/-0.020/-0.020; slice -0.122),,,,,,,
clock-latency-10,8c5a126,hiz_cluster,clock insertion delays at SS TT FF,,,,,,,
bench-4state-1,9d23a86,hiz_cluster,four-state build of the 15 bench runs with both white-box checks (15 passed),,,,,,,
make-signoff-9,cd43781,both,make signoff from a clean checkout (SIGNOFF PASS at both levels; own checks passed; exit 0 in 76 min),0.087,,0.004,0,0,4144.2,23477
scan-shift-9,cd43781,both,scan chains shift on the routed netlists,,,,,,,
flat-timing-17,cd43781,both,flat timing met; the top's view 6.4 ps at SS and 3.5 ps at FF (limit 8),0.048,,0.006,,,,
power-ratios-17,cd43781,both,power ratios in make-signoff-9 (33.309 mW),,,,,,,
summary-figures-7,cd43781,both,IR per rail and Vt mix,,,,,,,
power-breakdown-5,cd43781,both,full-load power by unit group and Vt (failed: top cells sum 0.11% over the level's total),,,,,,,
ci-9,e3aa8c2,both,CI beside make-signoff-9 (635 s),,,,,,,
handoff-7,cd43781,both,hand-off with model check and SDC check,,,,,,,
release-slice-6,cd43781,hiz_slice,whole sign-off --release,0.055,,0.005,0,0,4075.9,24027
release-cluster-7,cd43781,hiz_cluster,whole sign-off --release,0.087,,0.004,0,0,4144.2,23477
ci-10,dd82c99,both,CI on a clean clone of main with an empty environment (567 s),,,,,,,
