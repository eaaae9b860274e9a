run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,commit
pd01,2026-12-23,tmu_channel,cts,1.245,0.000,0.098,,,335053,17a52e6+
pd02,2026-12-23,tmu_channel,grt,0.876,0.000,0.102,2,,336041,17a52e6+
pd03,2026-12-23,tmu_channel,grt,0.844,0.000,0.094,1,,335982,17a52e6+
pd04,2026-12-23,tmu_channel,route,0.850,0.000,0.072,1,0,336003,17a52e6+
pd05,2026-12-23,tmu_channel,gds,0.847,0.000,0.120,1,0,337308,17a52e6+
pd06,2026-12-23,tmu_channel,signoff slack electrical clocks,0.773,0.000,0.117,1,0,337308,17a52e6+
pd07,2026-12-23,tmu_channel,gds,0.851,0.000,0.127,1,0,340973,ded9b9d
pd08,2026-12-23,tmu_channel,signoff full,0.695,0.000,0.114,1,3,340973,ded9b9d
pd09,2026-12-23,tmu_channel,gds,0.853,0.000,0.123,1,0,340933,a28021c
pd10,2026-12-23,tmu_channel,signoff full,0.707,0.000,0.118,1,0,340933,a28021c
pd11,2026-12-23,tmu_channel,gds,0.603,0.000,0.126,1,0,342580,b9fc217
pd11s,2026-12-23,tmu_channel,signoff full,0.438,0.000,0.124,1,0,342580,b9fc217
pd12,2026-12-23,tmu_channel,gds,1.288,0.000,0.121,2,0,339258,2c655a1
pd12s,2026-12-23,tmu_channel,signoff full,0.891,0.000,0.107,2,0,339258,2c655a1
pd13,2026-12-23,tmu_channel,gds,1.699,0.000,0.098,1,0,339772,6dc9bdf (RTL of c95547f)
pd13t,2026-12-23,tmu_channel,signoff slack electrical clocks,1.320,0.000,0.088,1,0,339772,6dc9bdf (RTL of c95547f)
td01,2026-12-23,decorah_tmu,cts,0.357,0.000,0.099,,,148106,2228dad
td02,2026-12-23,decorah_tmu,grt,0.713,0.000,0.089,0,,151860,2228dad
td02r,2026-12-23,decorah_tmu,eco,0.809,0.000,0.080,0,1,152792,2228dad+
td03,2026-12-23,decorah_tmu,gds,0.751,0.000,0.110,0,0,149269,13dcd13
td04,2026-12-23,decorah_tmu,gds,0.493,0.000,0.103,0,0,150370,d8f507b
td04t,2026-12-23,decorah_tmu,signoff slack electrical,0.448,0.000,0.096,0,0,150370,d8f507b
pd13s,2026-12-23,tmu_channel,signoff full,1.320,0.000,0.088,1,0,339772,6dc9bdf (RTL of c95547f)
pd14,2026-12-23,tmu_channel,gds,1.406,0.000,0.122,1,0,344798,02b3e5a
pd14s,2026-12-23,tmu_channel,signoff full,1.150,0.000,0.123,1,0,344798,02b3e5a
pd15,2026-12-23,tmu_channel,gds,1.342,0.000,0.122,1,0,345582,2e293df
pd15t,2026-12-23,tmu_channel,signoff slack electrical clocks routing antenna placement,1.091,0.000,0.123,1,0,345582,2e293df
pd15s,2026-12-23,tmu_channel,signoff full,1.091,0.000,0.123,1,0,345582,2e293df
td05,2026-12-23,decorah_tmu,signoff full,0.448,0.000,0.096,0,0,150370,51c8fd5
td06,2026-12-23,decorah_tmu,signoff full,0.703,0.000,0.103,0,0,150604,3090ab7
td07,2026-12-23,decorah_tmu,signoff full,0.703,0.000,0.103,0,0,150604,e8edd80
rel01p,2026-12-23,tmu_channel,signoff full (clean checkout),1.091,0.000,0.123,1,0,345582,8a2fc4e
rel01t,2026-12-23,decorah_tmu,signoff full (clean checkout),0.703,0.000,0.103,0,0,150604,8a2fc4e
rel01t2,2026-12-23,decorah_tmu,signoff full (clean checkout),0.703,0.000,0.103,0,0,150604,3225969
pd16a1,2026-12-23,tmu_channel,final (flow report),1.337,0.000,0.345,10,,343101,f0eb17b+
pd16a2,2026-12-23,tmu_channel,final (flow report),1.611,0.000,0.363,2,,343656,f0eb17b+
pd16a3,2026-12-23,tmu_channel,final (flow report),1.374,0.000,0.384,3,,340908,f0eb17b+
pd16a4,2026-12-23,tmu_channel,final (flow report),1.423,0.000,0.344,40,,343052,f0eb17b+
pd16a5,2026-12-23,tmu_channel,final (flow report),0.967,0.000,0.029,1603,,347913,f0eb17b+
rel02p,2026-12-23,tmu_channel,release (clean checkout; signoff full and --release),1.091,0.000,0.123,1,0,345582,868560c
rel02t,2026-12-23,decorah_tmu,release (clean checkout; signoff full and --release),0.703,0.000,0.103,0,0,150604,868560c
rel03p,2026-12-23,tmu_channel,release (clean checkout; signoff full and --release),1.091,0.000,0.123,1,0,345582,20640da
rel03t,2026-12-23,decorah_tmu,release (clean checkout; signoff full and --release),0.703,0.000,0.103,0,0,150604,20640da
rel04p,2026-12-23,tmu_channel,release 1.0.1 (clean checkout; signoff full and --release),1.091,0.000,0.123,1,0,345582,8731d3b
rel04t,2026-12-23,decorah_tmu,release 1.0.1 (clean checkout; signoff full and --release),0.703,0.000,0.103,0,0,150604,8731d3b
eco1a,2026-12-23,decorah_tmu_eco1,ECO trial (logic layout and timing checks; frozen failed),0.699,0.000,0.089,,0,150813,1573ac2+
eco1,2026-12-23,decorah_tmu_eco1,ECO signoff full --record (PASS),0.702,0.000,0.103,,0,150844,e08ec40
rel05p,2026-12-24,tmu_channel,release 1.1 (clean checkout; signoff full and --release),1.091,0.000,0.123,1,0,345582,4c9be81
rel05t,2026-12-24,decorah_tmu,release 1.1 (clean checkout; signoff full and --release),0.703,0.000,0.103,0,0,150604,4c9be81
rel05e,2026-12-24,decorah_tmu_eco1,release 1.1 (clean checkout; signoff full and --release),0.702,0.000,0.103,,0,150844,4c9be81
gr01p,2026-12-24,tmu_channel_166mhz,timing at 6.0 ns of the released partition (--only timing checks; slack fails),-0.409,-1.307,0.123,,,,4743ec4+
gr01t,2026-12-24,decorah_tmu_166mhz,timing at 6.0 ns of the top rebuilt from the folded RTL (--only timing checks; slack fails),-1.207,-118.9,0.108,,,,4743ec4+
gr02,2026-12-24,decorah_tmu_166mhz,bench at 7.5 and 6.0 ns on the RTL (design and bench pass; mutants 29/30 and 28/30),,,,,,,f4e4f32
gr03p,2026-12-24,tmu_channel,make signoff on the folded RTL (signoff full; all own scripts pass),1.091,0.000,0.123,1,0,345582,c060620
gr03t,2026-12-24,decorah_tmu,make signoff on the folded RTL (signoff full; all own scripts pass),0.293,0.000,0.108,0,0,152798,c060620
rel06,2026-12-24,all four,make release (SIGNOFF PASS x4 and --release x4; own scripts; hand-off),,,,,0,,31b9696
dp01u,2026-12-24,decorah_tmu_2p,grt (floorplan trial: SRAMs upright in stacked pairs; 834.24 um spine; 6 edges short of tracks),0.074,0.000,-0.045,3715,,186711,e570eec+
dp01t,2026-12-24,decorah_tmu_2p,grt (floorplan trial: SRAMs turned about a 120 um column; 834.24 um spine; chosen),0.122,0.000,0.032,26,,175086,e570eec+
dp01f,2026-12-24,decorah_tmu_2p,final and GDS at 6.0 ns (first full pass; signoff --only slack electrical at 6.0 ns),0.297,0.000,0.089,26,0,175543,e570eec+
dv01,2026-12-24,decorah_tmu,bench with the histogram saturation case (design bench coverage mutants; the read_plus_two mutant caught as control 104),,,,,,,cc0b188
dv02,2026-12-24,all four base,make signoff on the new bench (SIGNOFF PASS x4; own scripts incl. bench sweep of both tops and base-equiv),0.147,0.000,0.081,,0,,fceec2e
dv03,2026-12-24,all four base,make signoff on a new machine from an empty build (SIGNOFF PASS x4; own scripts pass but the check tests' derivative cases),0.147,0.000,0.081,,0,,25aeb17
dp02,2026-12-24,decorah_tmu_2p both grades,make signoff-2p (SIGNOFF PASS at 7.5 and 6.0 ns; own scripts pass; figures recorded),0.251,0.000,0.091,5,0,174406,19e23d4
dv05,2026-12-25,all four base,make signoff before the derivative's closure (SIGNOFF PASS x4; own scripts pass; base flat 7.5 ns +1.374/+0.037),0.147,0.000,0.081,,0,,d02e833
dp03,2026-12-25,decorah_tmu_2p both grades,entry select in the output stage's region; make signoff-2p with the die-area goal (SIGNOFF PASS at 7.5 and 6.0 ns; own scripts pass; figures recorded; flat 7.5 ns +1.040),0.247,0.000,0.113,0,0,176588,edd1817
rel07,2026-12-25,all six,make release (SIGNOFF PASS x6 and --release x6; own scripts of both tops; both hand-offs),0.147,0.000,0.081,,0,,871e2eb
rel08,2026-12-25,all six,SIGNOFF_RECORD=1 make release (SIGNOFF PASS x6 with figures recorded and --release x6; own scripts of both tops but the scan shift test's lockup case, passed after its fixture fix on the same build; both hand-offs),0.108,0.000,0.087,,0,,a9d2c80
rel09,2026-12-26,all six,SIGNOFF_RECORD=1 make release (SIGNOFF PASS x6 with figures recorded; own scripts of both tops; --release x3 of 6 and the base's hand-off cases when recorded; TopMetal2 straps 4.8 um for TM2.bR),0.108,0.000,0.087,,0,,d918eca
rel10,2026-12-27,all six,SIGNOFF_RECORD=1 make release (SIGNOFF PASS x6 with figures recorded; own scripts of both tops; both hand-offs with their cases; --release x3 of 6 when recorded; the wide-line space deck for M1.e M1.f Mn.e Mn.f TM2.bR in every DRC),0.108,0.000,0.087,,0,,82e3ba0
