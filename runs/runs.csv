run,date,commit,lanes,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
r01,2026-12-25,96998bf,2,detail_place,0.0,0.0,,,,63705,,first full synthesis and placement; slow corner; placement parasitics
r02,2026-12-25,96998bf,1,detail_place,0.0,0.0,,,,54304,,same RTL with the package at one lane
r03,2026-12-25,31c12a0,1,detail_place,0.0,0.0,,,,54010,14855,placement at one lane; slow corner; placement parasitics; equivalence and early sign-off pass
r04,2026-12-25,31c12a0,1,global_route,-23.0,-23.0,,0,,54010,14855,global route of r03 without repair; overflow against physical tracks; 1251 tracks over the adjusted capacity at the line store
r05,2026-12-25,7c59870,1,global_route,61.2,0.0,6.0,0,stopped,65595,15792,clock tree and global route with repair; detailed route stops at DRT-0073: no macro pin on an M4 track
