# The outline derived after 54 um2 of added cells, one row taller and still 2:1.
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 230580 115290 ) ;/
0,/^TRACKS /s/^TRACKS /ROW ROW_410_1 asap7sc7p5t 2160 112860 N DO 4190 BY 1 STEP 54 0 ;\nTRACKS /
