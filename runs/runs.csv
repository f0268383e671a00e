run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
part-place-norepair,2468b05~,ire_part,3_place,-66,,,,,,,no setup repair at placement; scan flops of drive 1 on heavy loads
part-place-repair,2468b05,ire_part,3_place,24.8,0,,,,,,setup repair after resizing
part-place-outline,7d43413,ire_part,3_place,42.8,0,3.7,,,8713,29572,outline from the first synthesis; hold at FF before the tree
top-place-views,aa5e544~,ire_top,3_3_place_gp,-242.0,-12247,,,,,15997,first run on the partition's real views
top-place-regions,aa5e544,ire_top,3_place,-81.0,-152.6,,,,,16091,edge strips cut to the centre slot and a centre region
top-place-trunk,818cd74,ire_top,3_place,-45.3,-51.7,,,,,16013,reset trunk of four kept buffers
ci-92ca018-part,92ca018,ire_part,3_place,34.4,0,-5.8,,,,32649,clean clone; hold at FF before the tree; 28328 cells synthesized
ci-92ca018-top,92ca018,ire_top,3_place,-23.1,-32.2,9.6,,,,27205,clean clone; 16013 cells synthesized; one path from s_axis_in_tvalid
