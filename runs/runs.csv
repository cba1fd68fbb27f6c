run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
r02,mtt_slice,4_cts,7aa0698+,11.4,0.0,5.9,,,4344.5,memories hung beside the nearest ungated leaf
r02,mtt_slice,4_cts,7aa0698+,18.8,0.0,6.6,,,4241.4,memories on timed chains from the root buffer
