run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
r01,mtt_slice,1_synth,c2e7ecb,,,,,,,18367 cells at 32 contexts
r01,goshen_mtt,1_synth,fb83f3e,,,,,,,49477 cells with the slices as black boxes
r03,mtt_slice,3_place,3f9ab6c,-62.0,,,,,,before channel regions and band buffers
r03,mtt_slice,3_place,c2e7ecb,46.3,0.0,,,,4017.5,channel regions and band buffers
r03,goshen_mtt,3_place,0aaa9e4,2.6,0.0,,,,11046.4,slices from the placed abstract
r02,mtt_slice,4_cts,7aa0698+,11.4,0.0,5.9,,,4344.5,memories hung beside the nearest ungated leaf
r02,mtt_slice,4_cts,7aa0698+,18.8,0.0,6.6,,,4241.4,memories on timed chains from the root buffer
r04,goshen_mtt,4_cts,e6f66ab,0.0,0.0,5.8,,,11050.3,first H-tree and local trees on slice views from 4_cts
r04,goshen_mtt,4_cts,e6f66ab,0.0,0.0,5.6,,,,local trees fed from the branch points
r04,goshen_mtt,4_cts,2b86152,0.0,0.0,6.5,,,10641.5,chains ordered by clock leaf and delay cells for hold
r04,goshen_mtt,6_final,2b86152,8.6,0.0,9.1,8,0,12152.8,routed on slice views from 4_cts
r05,goshen_mtt,6_final,bc29a23,16.2,0.0,6.9,1,0,12171.4,clean build on slice views from 4_cts; scan runs and scan_en tree mended
r06,mtt_slice,5_route,7aa0698+,,,,,6000,,66% utilization; not committed
r06,mtt_slice,5_route,e63919f+,-196.6,,8.4,0,50,,64% utilization; best detailed route; not committed
r07,mtt_slice,6_final,b228dd6+,-81.0,-2044.6,3.5,,0,4318.1,60.5%; clock nets on any layer; no repair on the global routes; not committed
r07,mtt_slice,6_final,b228dd6,8.6,0.0,7.6,,0,4454.2,60.5% with column-corner boxes and clock nets on M4-M5; ECO of 17 nets
r07,goshen_mtt,6_final,b228dd6,-15.5,-49.5,7.2,,0,11861.5,on routed slice views; the WNS is the functional timing of scan hops into the slices' scan inputs which sign-off holds
r08,goshen_mtt,6_final,80e142c,14.7,0.0,5.2,,0,11774.5,local trees balanced after routing; scan_in setup false in the functional mode
r08,goshen_mtt,6_final,a8efaae,14.7,0.0,5.5,,0,11774.9,kept nets that miss their slew limit released in the ECO
r09,mtt_slice,5_route,10eaeff,-290.4,-23317.5,,14,,4298.9,66.1% with pins by consumer and a 27 um pin band; global route only; 14 gcell edges short
r09,mtt_slice,5_route,b2f6039,-9.2,-9.3,6.5,0,,4326.7,64.45%; global route and its repair only; WNS -126.6 before repair
r09,mtt_slice,5_route,b2f6039,-32.1,-75.6,6.6,,66,,64.45% detailed route at 12 threads; 66 violations beside the validity banks and at the middle channel's mouth; not adopted
r10,goshen_mtt,6_final,08fa3af,29.6,0.0,4.7,,0,11808.8,M5-to-M8 via stacks capped at eight rows of cuts; sign-off drc M6.W.2 cleared
r13,goshen_mtt,6_final,62b4a65,36.7,0.0,4.1,,0,11614,decap fill and scan buffers removed; sign-off hold -4.3 ps on 15 input ports at FF
r13,goshen_mtt,6_final,1a182da,2.0,0.0,1.0,,0,,SDC read again after the extracted wires; one ECO round; sign-off setup +12.0 ps and hold -0.7 ps
r13,goshen_mtt,6_final,9c5f348,27.2,0.0,11.9,,0,11746.9,second ECO round; sign-off setup +36.2 ps and hold +12.0 ps
r13,mtt_slice,6_final,9c5f348,8.8,0.0,7.6,,0,4454.2,flow of 9c5f348; 17 nets changed in the ECO as before
r12,mtt_slice,signoff,7a69536,7.9,0.0,5.7,,,4454.4,whole sign-off in make signoff from a clean checkout (784 s); OPEN on the die-area goal alone
r12,goshen_mtt,signoff,7a69536,36.2,0.0,12.0,,,11760.6,whole sign-off in make signoff (5610 s of 6937 s in all); OPEN on drc M4.W.3 (tool row; 11213 markers) and levels and goals
r12,mtt_slice,signoff,ffd166c,7.9,0.0,5.7,,,4454.4,second make signoff from a clean checkout (595 s); same figures; OPEN on the die-area goal alone
r12,goshen_mtt,signoff,ffd166c,36.2,0.0,12.0,,,11760.6,second make signoff (5393 s of 6435 s in all; 29 of 29 steps passed); same figures; OPEN on drc M4.W.3 (tool row) and levels and goals
r14,mtt_slice,signoff,f25c869,7.9,0.0,5.7,,,4454.4,release run of v1.0: make signoff from a clean checkout (740 s); same figures as r12; OPEN on the die-area goal alone
r14,goshen_mtt,signoff,f25c869,36.2,0.0,12.0,,,11760.6,release run of v1.0 (5994 s of 7276 s in all; 29 of 29 steps passed); same figures as r12; OPEN on drc M4.W.3 (tool row) and levels and goals
r15,goshen_mtt,6_final,d75b550,34.1,0.0,12.5,,0,12241.8,top rebuilt after the repairs (UPD_DONE per engine; APB core reset state; hand-off SDC); flow final stage
r15,mtt_slice,signoff,d75b550,7.9,0.0,5.7,,,4454.4,make signoff from a clean checkout (981 s); slice layout unchanged; OPEN on the die-area goal alone
r15,goshen_mtt,signoff,d75b550,40.7,0.0,12.0,,,12255.5,make signoff from a clean checkout (4741 s of 7040 s; 29 of 29 steps passed); OPEN on drc M4.W.3 (tool row; 11098 markers) and levels and goals
