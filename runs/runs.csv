run,date,commit,lanes,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
r01,2026-12-25,96998bf,2,detail_place,0.0,0.0,,,,63705,,"first full synthesis and placement; slow corner; placement parasitics"
r02,2026-12-25,96998bf,1,detail_place,0.0,0.0,,,,54304,,"same RTL with the package at one lane"
r03,2026-12-25,31c12a0,1,detail_place,0.0,0.0,,,,54010,14855,"placement at one lane; slow corner; placement parasitics; equivalence and early sign-off pass"
r04,2026-12-25,31c12a0,1,global_route,-23.0,-23.0,,0,,54010,14855,"global route of r03 without repair; overflow against physical tracks; 1251 tracks over the adjusted capacity at the line store"
r05,2026-12-25,7c59870,1,global_route,0.0,0.0,6.0,0,stopped,65595,15792,"clock tree and global route with repair (worst setup slack +61.2 ps); detailed route stops at DRT-0073: no macro pin on an M4 track"
r06,2026-12-25,a99f65a,1,finish,0.0,0.0,3.2,0,0,67986,15890,"tree, route and finish to GDS; setup worst +49.0 ps at SS and hold +3.2 ps at FF on extracted wires"
r07,2026-12-25,ba1d786,1,finish,0.0,0.0,5.8,0,0,70181,16083,"r06 with a buffer on every port; skew 65.9 ps at SS"
r08,2026-12-25,6d46ce1,1,signoff,0.0,0.0,2.5,0,0,67986,15890,"whole sign-off run on the r06 layout; figures in r08_first_whole_signoff.rst"
