run,date,commit,lanes,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
r01,2026-12-25,96998bf,2,detail_place,0.0,0.0,,,,63705,,first full synthesis and placement; slow corner; placement parasitics
r02,2026-12-25,96998bf,1,detail_place,0.0,0.0,,,,54304,,same RTL with the package at one lane
