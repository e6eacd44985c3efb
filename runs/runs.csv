run,date,commit,lanes,stage,setup_wns_ps,setup_tns_ps,worst_slack_ps,hold_wns_ps,hold_worst_slack_ps,overflow,drc,hold_cells,cells,area_um2,note
r01,2026-12-25,96998bf,2,detail_place,0.0,0.0,,,,,,,63705,,first full synthesis and placement; slow corner; placement parasitics
r02,2026-12-25,96998bf,1,detail_place,0.0,0.0,,,,,,,54304,,same RTL with the package at one lane
r03,2026-12-25,31c12a0,1,detail_place,0.0,0.0,51.8,,,,,,54010,14855,placement at one lane; slow corner; placement parasitics; equivalence and early sign-off pass
r04,2026-12-25,31c12a0,1,global_route,-23.0,-23.0,-23.0,,,0,,,54010,14855,global route of r03 without repair; overflow against physical tracks; 1251 tracks over the adjusted capacity at the line store
r05,2026-12-25,7c59870,1,global_route,0.0,0.0,61.2,0.0,6.0,0,,,65595,15792,clock tree and global route with repair (worst setup slack +61.2 ps); detailed route stops at DRT-0073: no macro pin on an M4 track
r06,2026-12-25,a99f65a,1,finish,0.0,0.0,49.0,0.0,3.2,0,0,12111,67986,15890,"tree, route and finish to GDS; setup worst +49.0 ps at SS and hold +3.2 ps at FF on extracted wires"
r07,2026-12-25,ba1d786,1,finish,0.0,0.0,44.1,0.0,5.8,0,0,13718,70181,16083,r06 with a buffer on every port; skew 65.9 ps at SS
r08,2026-12-25,6d46ce1,1,signoff,0.0,0.0,56.5,0.0,2.5,0,0,12111,67986,15890,whole sign-off run on the r06 layout; figures in r08_first_whole_signoff.rst
r09,2026-12-26,a2f5b51,1,finish,0.0,0.0,9.4,0.0,5.3,0,0,,73415,,"macros clocked only when accessed (RTL 17d6066), macro gates hung on the tree, trunk on a double rule; skew 86.0 ps at SS; sign-off power 36.4 mW, IR 1.11%/1.25%"
r10,2026-12-26,4a426a2,1,finish,0.0,0.0,0.9,,,0,0,,,,"clock gates copied among their registers (30 um, 48); skew 81.0 ps at SS; worst setup slack +0.9 ps"
r11,2026-12-26,4a426a2,1,finish,0.0,0.0,10.1,,,0,0,,,,trial on an uncommitted variant: r10 without tree balancing; skew 143.5 ps at SS
r12b,2026-12-26,4a426a2,1,finish,0.0,0.0,10.3,,,0,0,,,,trial on an uncommitted variant: r10 without the trunk rule; skew 103.1 ps at SS
r12c,2026-12-26,4a426a2,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: copies and leaf clusters at 20 um; skew 82.3 ps at SS
r14,2026-12-26,0dcb479,1,finish,0.0,0.0,1.3,,,0,0,,,,trial on an uncommitted variant: estimates by the extraction rules in the tree build only; skew 84.4 ps at SS
r15,2026-12-26,0dcb479,1,finish,0.0,0.0,14.1,,,0,0,,67816,,estimates by the extraction rules from the tree on; skew 88.3 ps at SS; worst setup slack +14.1 ps
r16,2026-12-26,f1f85e6,1,finish,0.0,0.0,23.6,0.0,3.0,0,0,731,59051,,"scan chains by clock leaf, hold padding only where missed; skew 64.4 ps at SS; worst setup slack +23.6 ps; 62.0% utilization"
r16d,2026-12-26,f1f85e6,1,finish,0.0,0.0,5.6,,,0,0,,,,trial on an uncommitted variant: tree built with -max_skew 0; skew 157.7 ps at SS
r16e,2026-12-26,f1f85e6,1,finish,0.0,0.0,1.8,-13.2,-13.2,0,0,,,,trial on an uncommitted variant: root left where the builder put it; skew 79.2 ps at SS; hold missed at FF
r16f,2026-12-26,f1f85e6,1,finish,0.0,0.0,5.5,,,0,0,,,,trial on an uncommitted variant: builder skew limit 47 ps; skew 157.8 ps at SS
r17,2026-12-26,0832dfd,1,signoff,0.0,0.0,26.3,-2.8,-2.8,0,0,731,59051,15378,clean-checkout make signoff; SIGNOFF FAIL on hold at FF (44 round-key SRAM pins); own skew check 64.4 ps at SS
r18,2026-12-26,d518aba,1,signoff,0.0,0.0,26.3,0.0,3.8,0,0,1167,59487,15410,clean-checkout make signoff with the ECO stage; SIGNOFF PASS; setup +26.3 ps; own skew check 64.4 / 52.7 / 46.3 ps fails at SS and TT
r18,2026-12-26,d518aba,1,release,0.0,0.0,26.3,0.0,3.8,0,0,1167,59487,15410,"signoff run --release on the r18 checkout: SIGNOFF PASS, 29 checks; release 1.0"
r19,2026-12-26,15d5d1b,1,finish,0.0,0.0,,0.0,3.0,0,0,1167,59487,,"r18's layout read step by step (make clock_stages): late spread 32.3 at the build, 34.3 on global routes, 48.7 routed; gap to early arrivals 15.7 ps; own skew 64.4 ps at SS"
r19a,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: arm buffers at the driver for far loads of long trunk nets and a BUFx16f root named to the builder; skew 140.0 ps at SS
r19b,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: r19a with the builder told to ignore timing; skew 112.9 ps at SS
r19c,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: BUFx16f root named to the builder; skew 111.6 ps at SS
r19d,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: every tree net on M4 to M7 within 1.5 times its box; skew 70.4 ps at SS
r19e,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: r19d with a 20 ps builder limit; skew 76.8 ps at SS
r19f,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: root sized after the build and drivers sized for slew; skew 59.3 ps at SS; 308 clock pins over 50 ps
r19g,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: r19f with tree nets under 60 um; skew 59.7 / 51.6 / 47.8 ps; 24 clock pins over 50 ps at SS
r19h,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: r19g with trunk nets routed first on M5 to M7; skew 50.3 / 38.3 / 32.8 ps; 21 clock pins over 50 ps at SS
r19i,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: r19h with BUFx24 for slew and feeds kept off loaded nets; skew 54.3 / 39.3 / 32.1 ps; no clock pin over 50 ps
r19j,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: arm buffers for all four root loads and a BUFx16f root named to the builder; skew 127.3 ps at SS
r19k,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: r19j with a 20 ps builder limit; skew 102.1 ps at SS
r19l,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: arm buffers for all four root loads with the builder's own root; skew 87.9 ps at SS
r19m,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: r19f with root arms sized to keep the builder's arrivals; skew 115.4 ps at SS
r19n,2026-12-26,15d5d1b,1,finish,0.0,0.0,,,,0,0,,,,trial on an uncommitted variant: r19g with drivers sized again after the balance and kept; skew 138.6 ps at SS
r20,2026-12-26,f09bee4,1,finish,0.0,0.0,8.5,0.0,3.1,0,0,665,59788,,"the tree and routing fixes of r19i on a build in the working checkout from r18's placement, with hold timed on OpenROAD's extraction and an ECO margin of 3 ps; own skew 52.1 / 37.8 / 31.6 ps; no clock pin over 50 ps; setup +8.5 ps in the flow"
r21,2026-12-26,20a5616,1,signoff,0.0,0.0,6.3,0.0,3.1,0,0,665,59788,15485,"clean-checkout make signoff: SIGNOFF PASS; setup +6.3 ps; own skew check 52.1 / 37.8 / 31.6 ps fails at SS; clock slew met; mutant 103 caught by the MBIST fault run"
r21,2026-12-26,20a5616,1,release,0.0,0.0,6.3,0.0,3.1,0,0,665,59788,15485,"signoff run --release on the r21 checkout: SIGNOFF PASS, 29 checks; release 1.1"
r22a,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial on an uncommitted variant: H-tree of root, two arms and eight taps; no shape has all 11 cells on rows; not built"
r22b,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial: star trunk of 12 taps, clock gates driving their registers directly; the builder left gated nets bare (96 to 103 ps slew); stopped"
r22c,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial: taps of equal shares, builder on taps and gate nets in one call; skew 150 ps derated at the tree stage"
r22d,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial: builder in two calls; late spread 39.4 / 39.3 / 35.9 ps at build / balance / tree stage"
r22e,2026-12-26,e5aa7d9,1,finish,,,,,,,,,,,"trial: arms detoured to one length; late spread 38.5 ps at the tree stage, 49.6 ps routed"
r22f,2026-12-26,e5aa7d9,1,route,,,,,,,,,,,"trial: macro feeds kept off tap nets; late spread 62.4 ps at the tree stage, 67.5 ps routed"
r22g,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial: arms at their own length; late spread 75.0 ps at the tree stage (macro pins late)"
r22h,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial: macro feed buffers beside the tap; late spread 45.9 ps at the tree stage"
r22i,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial: taps balanced by a greedy search with delay buffers; 27.7 ps at the build, 46.8 ps at the tree stage"
r22j,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial: delay nets kept from macro feeds, macros aimed at the window centre; 39.5 ps at the tree stage"
r22k,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial: a tap for the line store's macro gates; 38.5 ps at the build"
r22l,2026-12-26,e5aa7d9,1,cts,,,,,,,,,,,"trial: taps centred on one aim; 26.0 ps at the build, 35.8 ps at the tree stage"
r22m,2026-12-26,e5aa7d9,1,finish,0.0,0.0,,0.0,,0,0,,,,"trial: slew sizing before the centring, no tree repair; late spread 26.9 ps at the tree stage, 36.8 ps at the finish; own skew 56.1 / 43.0 / 35.5 ps; 27 pins over 50 ps"
r22n,2026-12-26,e5aa7d9,1,finish,0.0,0.0,,0.0,,0,0,,,,"trial: a repeater halfway on every arm; late spread 29.7 / 35.0 ps; own skew 49.7 / 36.9 / 31.2 ps; 23 pins over 50 ps"
r22o,2026-12-26,cd43f5b,1,cts,,,,,,,,,,,"trial on the placement of the timing change: taps sized for 32 ps; one tap's subtree 45 ps slower; 46.4 ps at the build; stopped"
r22p,2026-12-26,cd43f5b,1,cts,,,,,,,,,,,"trial: up to three delay buffers a tap; 26.1 ps at the tree stage but depth 10 and 333 ps insertion; stopped"
r22q,2026-12-26,cd43f5b,1,finish,0.0,0.0,,0.0,,0,0,,,,"trial: tap centres kept on rows; own skew 43.9 / 33.2 / 27.5 ps; 42 pins over 50 ps (tap nets, one macro pin net routed 138 um)"
r22r,2026-12-26,cd43f5b,1,finish,0.0,0.0,,0.0,,0,0,,,,"trial: tap loads split, macro clock pin nets routed first; late spread 24.6 ps at the tree stage, 24.9 ps at the finish; own skew 42.7 / 31.8 / 27.1 ps; jtag_tck root 52.8 ps"
r22s,2026-12-26,39c2bd9,1,finish,0.0,0.0,16.1,0.0,,0,0,,,,"a build in the working checkout: a buffer at the jtag_tck port; own skew 41.8 / 32.9 / 28.5 ps; clock slew 47.2 ps at most; setup +16.1 ps in the flow"
r23,2026-12-26,26613ab,1,signoff,0.0,0.0,,,,0,0,,,,"clean-checkout make signoff, stopped: sign-off's netlist reader refused trunk nets named like their cells (power, IR, RTL, structure, crossings and equivalence failed); own clock-tree check 41.8 / 32.9 / 28.5 ps passed"
r24,2026-12-26,66bf0a9,1,signoff,0.0,0.0,16.3,0.0,2.7,0,0,952,59860,15681,"clean-checkout make signoff at 12 threads: SIGNOFF PASS; setup +16.3 ps; own skew check 41.8 / 32.9 / 28.5 ps passes; clock slew met; the clock-slew refusal case did not refuse (fixed in e92e659)"
r24,2026-12-26,66bf0a9,1,release,0.0,0.0,16.3,0.0,2.7,0,0,952,59860,15681,"signoff run --release on the r24 checkout: SIGNOFF PASS, 29 checks; release 1.2"
r25a,2026-12-26,6f27fcf,1,finish,0.0,0.0,14.1,0.0,3.1,,0,964,60371,,"RTL clock gates on the key schedule, engine load, GHASH core and input, merger entry order and east data; cells outside the macros 13.55 mW at TT (make ir); own skew 52.8 ps at SS, clock slew 50.4 ps: both over"
r25b,2026-12-26,6f27fcf,1,cts,,,,,,,,,,,"gate copies of 60 um and 96 registers: the trunk's k-means left two taps without registers and the tap balance stopped"
r25c,2026-12-26,6f27fcf,1,finish,0.0,0.0,11.1,0.0,3.2,,0,1217,60245,,"gate copies of 40 um and 64 registers (645 gates and copies): 12.67 mW at TT; own skew 51.0 ps, clock slew 66.6 ps at four gate clock pins across the line store from their tap"
r25d,2026-12-26,6f27fcf,1,cts,,,,,,,,,,,"gate copies of 45 um and 72 registers: a tap without registers, the tap balance stopped"
r25e,2026-12-26,6f27fcf,1,finish,0.0,0.0,15.0,0.0,3.2,,0,1225,60253,,"r25c with the taps centred again on extracted wires in the ECO stage: own skew 43.4 / 35.0 / 31.7 ps at SS / TT / FF; slew 66.6 ps stays; 12.66 mW"
r25f,2026-12-26,6f27fcf,1,finish,0.0,0.0,25.1,0.0,3.1,,,,,,"r25e with the builder's leaf clusters bounded to 40 um: slews of 54 to 70 ps elsewhere and skew over at SS; not taken"
r25g,2026-12-26,6f27fcf,1,eco,,,,,,,,,,,"ECO slew mend by a buffer behind the far half of every tree net over 47 ps: the store tap's net took one; taps' window 69.6 ps; stopped"
r25h,2026-12-26,6f27fcf,1,eco,,,,,,,,,,,"the same on the builder's nets only: taps' window 54.7 ps; stopped"
r25i,2026-12-26,6f27fcf,1,finish,,,,,,,,,,,"a copy of the leaf driver for the far loads, legalized beside the driver: window 27.1 ps, slew 63.7 ps stays"
r25j,2026-12-26,6f27fcf,1,finish,,,,,,,,,,,"the copy at the far loads, store tap sized up: fed across the line store, window 46.5 ps"
r25k,2026-12-26,6f27fcf,1,finish,0.0,0.0,8.2,0.0,4.2,,,,,,"r25j with delay buffers allowed in the routed centring: window 46.5 ps, unchanged"
r25l,2026-12-26,6f27fcf,1,eco,,,,,,,,,,,"far loads moved to the nearest leaf: one went behind a clock gate; window 73.4 ps; stopped"
r25m,2026-12-26,05f80ea,1,finish,0.0,0.0,7.6,0.0,4.2,,0,1260,60288,,"moves kept to free-clock leaves: own skew 44.7 / 34.8 / 29.9 ps, clock slew 48.6 ps, 12.66 mW at TT (make ir), IR 1.06% / 1.25%"
r26,2026-12-26,05f80ea,1,signoff,0.0,0.0,7.6,0.0,4.2,,0,1260,60288,,"clean-checkout make signoff at 12 threads: every own script and refusal case passed; sign-off's electrical check failed at 4 pins of one line-store net, 322 ps against 320 ps at SS (mended in 72829e6); the run was cut off by a machine restart before its verdict"
r26a,2026-12-26,72829e6,1,eco,0.0,0.0,7.2,0.0,4.2,,,1260,,,"the ECO stage of 72829e6 on r26's routed layout: the line-store net's driver sized to a BUFx24 gives 311.6 ps, the flow's limit report is empty"
r27,2026-12-26,72829e6,1,signoff,,,,,,,,,,,"clean-checkout make signoff, cut off by a machine restart during layout; no figures"
r28,2026-12-27,72829e6,1,signoff,0.0,0.0,7.4,0.0,4.2,0,0,1260,60288,15714,"clean-checkout make signoff at 12 threads, 95 minutes, exit 0: SIGNOFF PASS, 28 checks; every own script and refusal case passed; own skew 44.7 / 34.8 / 29.9 ps, clock slew 48.6 ps; 12.66 mW outside the macros at TT (make ir), sign-off power 37.66 mW"
r28,2026-12-27,72829e6,1,release,0.0,0.0,7.4,0.0,4.2,0,0,1260,60288,15714,"signoff run --release -j 12 on the r28 checkout, 59 minutes: SIGNOFF PASS, 29 checks; release 1.3"
r29a,2026-12-27,5a83f0e,1,finish,0.0,0.0,9.2,-0.6,-0.6,,0,1035,,,"trial on an uncommitted variant: 16 register taps of equal shares by a recursive weighted cut, star of 17 arms with repeaters sized with the taps; own skew 69.1 / 57.0 / 50.9 ps, insertion 321.8 ps, clock slew 81.0 ps at the store tap's input"
r29b,2026-12-27,5a83f0e,1,finish,0.0,0.0,32.0,0.0,4.0,,0,746,,,"trial on an uncommitted variant: equal-share taps, quadrant trunk of one root and four arm cells; own skew 68.2 / 55.8 / 50.0 ps, insertion 312.8 ps, clock slew 81.2 ps across the line store"
r29c,2026-12-27,5a83f0e,1,finish,0.0,0.0,22.2,0.0,4.1,,0,771,,,"trial on an uncommitted variant: arm cells for groups of taps within 45 um, two roots, taps at their regions' centres, store lead 10 ps; own skew 71.4 / 54.4 / 46.2 ps, insertion 306.5 ps, 54 ps of slew at the roots' inputs"
r29d,2026-12-27,5a83f0e,1,eco,,,,,,,,,,,"trial on an uncommitted variant: r29c with one root, wide regions halved behind their tap; stopped after the ECO stage's centring at a taps' window of 65.1 ps on extracted wires"
r29e,2026-12-27,5a83f0e,1,finish,0.0,0.0,12.4,0.0,4.1,,0,814,,,"trial on an uncommitted variant: r29d with each half centred on its own; own skew 53.9 / 43.1 / 37.2 ps, insertion 292.3 ps, clock slew 57.8 ps"
r29f,2026-12-27,5a83f0e,1,finish,0.0,0.0,56.9,0.0,4.1,,0,879,,,"trial on an uncommitted variant: halves of wide regions as taps of their own on the arm; own skew 55.7 / 44.6 / 39.7 ps, insertion 280.2 ps, clock slew 71.0 ps; built at 4 threads"
r29g,2026-12-27,5a83f0e,1,finish,-1.4,-1.4,-1.4,0.0,4.1,,0,1028,,,"trial on an uncommitted variant: arm cells moved towards the root within reach of their taps; own skew 44.9 / 40.1 / 39.3 ps, insertion 283.4 ps, clock slew 73.8 ps at the far arms"
r29h,2026-12-27,5a83f0e,1,finish,0.0,0.0,36.7,0.0,4.1,,0,1353,,,"trial on an uncommitted variant: r29g with the taps centred on the latest in the tree stage; late spread 26.2 ps at the tree stage and 70.9 ps at the finish, own skew 83.6 ps"
r29i,2026-12-27,5a83f0e,1,cts,,,,,,,,,,,"trial on an uncommitted variant: arm cells beside the root, four trunk levels; stopped after the tree stage at 313 ps of insertion delay on estimates"
r29j,2026-12-27,5a83f0e,1,finish,0.0,0.0,18.9,0.0,4.2,,0,964,,,"trial on an uncommitted variant: r29g with a buffer at the clock port driving two roots; own skew 56.0 / 45.3 / 40.0 ps, insertion 300.2 ps, clock slew 57.7 ps across the line store"
r29k,2026-12-27,5a83f0e,1,eco,,,,,,,,,,,"trial on an uncommitted variant: r29j with tap loads split only over twelve; stopped after the ECO stage's centring at 53.0 ps"
r29l,2026-12-27,5a83f0e,1,cts,,,,,,,,,,,"trial on an uncommitted variant: r29k with the builder's buffers of one load taken out; stopped after the tree stage at a window of 69.6 ps on estimates"
r29m,2026-12-27,5a83f0e,1,finish,0.0,0.0,35.2,0.0,4.1,,0,870,,,"trial on an uncommitted variant of release 1.3's flow: store tap centred 10 ps ahead of the register taps; own skew 51.2 / 39.2 / 32.8 ps, clock slew 54.8 ps; 110 hold cells into the line store against 407"
r29n,2026-12-27,5a83f0e,1,finish,0.0,0.0,28.8,0.0,4.1,,0,893,,,"trial on an uncommitted variant of release 1.3's flow: r29m with 14 west port clock gates fed a level higher; own skew 53.1 / 40.5 / 35.0 ps, clock slew 58.4 ps"
r30a,2026-12-27,4aff1c0,1,finish,0.0,0.0,20.2,0.0,,,0,,,,"trial on an uncommitted variant: 40 spare clusters after global placement, spare flops on clk as builder sinks; a leaf buffer moved onto its own output by the ECO stage's slew mend (a loop); own skew 52.1 ps at SS"
r30b,2026-12-27,4aff1c0,1,finish,0.0,0.0,18.7,0.0,,,0,,,,"trial on an uncommitted variant: r30a with tree buffers kept under their leaf; own skew 50.1 ps at SS, clock slew 57.7 ps across the line store"
r30c,2026-12-27,4aff1c0,1,finish,0.0,0.0,12.9,0.0,4.1,,0,1211,60186,,"trial on an uncommitted variant: spare flops out of the trunk and builder, on their nearest register leaf after it; a k-means tap without sinks dropped; own skew 51.5 ps at SS, slew 48.7 ps"
r30d,2026-12-27,4aff1c0,1,finish,0.0,0.0,13.8,0.0,,,0,,,,"trial on an uncommitted variant: r30c with empty k-means centres started again in each round; own skew 51.4 ps at SS, clock slew 60.6 ps at the store tap's leaf"
r30e,2026-12-27,99f1b41,1,finish,0.0,0.0,12.9,0.0,4.1,,0,1211,60186,,"r30c's flow as committed, run again: 560 spares; own skew 51.5 / 36.8 / 29.5 ps fails at SS; make ir 12.30 mW outside the macros, spares 0.054 mW; release 1.5 not closed"
r30e-eco,2026-12-27,99f1b41,1,metal_eco,0.0,0.0,12.9,0.0,4.1,,0,1211,60186,,"metal-only ECO on r30e's layout: 29 spares, 49 nets rerouted with the others held, round 2 after the spares by four router violations were left out; counter setup +31.5 ps, hold +54.5 ps; sign-off frozen passes, equivalence fails on drop_count[0] (bit 0 patched without saturation); trials e1 to e6 in r30_spares_and_eco.rst"
r31,2026-12-27,77cface,1,finish,0.0,0.0,12.9,0.0,4.1,,0,1210,60185,,"fourth tree attempt on r30e's routed layout (route stage rebuilt identical): the ECO stage trims the clk window by sizing 18 tree buffers and clock gates, 32.5 to 25.0 ps (late, SS, derated); own skew 41.2 / 30.7 / 26.6 ps, slew 48.7 ps; sign-off slack and electrical pass (--only)"
r31-eco,2026-12-27,6cceaed,1,metal_eco,0.0,0.0,13.0,0.0,4.1,,0,1210,60185,,"metal-only ECO on r31's layout with bit 0 built from three literals: 30 spares of 5 clusters, 51 nets rerouted, round 2; counter setup +32.0 ps, hold +55.5 ps; own skew 41.1 / 30.7 / 26.6 ps; sign-off equiv, rtl and frozen pass (--only; 0 cells added, removed, resized or moved)"
r32,2026-12-27,6cceaed,1,finish,0.0,0.0,12.9,0.0,4.1,,0,1210,60185,,"release 1.5: clean-checkout make signoff at 8 threads, layout byte-identical to r31; sign-off SIGNOFF PASS (28 checks, recorded), setup +12.9 ps, hold +4.1 ps, 37.3 mW, IR 1.13% / 1.25%; own skew 41.2 / 30.7 / 26.6 ps; make ir 12.31 mW outside the macros, spares 0.054 mW"
r32-eco,2026-12-27,6cceaed,1,metal_eco,0.0,0.0,13.0,0.0,4.1,,0,1210,60185,,"release 1.6: the metal-only ECO in the same make signoff, byte-identical to r31-eco; sign-off SIGNOFF PASS (29 checks, recorded): frozen 0 cells added, removed, resized or moved, 51 nets rerouted; equivalence with the patched copy proved; own skew 41.1 / 30.7 / 26.6 ps"
r33,2026-12-28,58bf370,1,finish,0.0,0.0,62.3,0.0,,,0,896,59769,,"first layout of release 1.7's sources (release 1.6's drop counter and the TAP reset mend), clean clone, make route views at 8 threads in 9.5 minutes; 50,295 synthesized cells, 42 spare clusters; own clock check fails at SS in every mode on one gated tree's root, 55.3 ps of slew behind an ICGx1 (skew 44.0 ps); every other own script passes"
r34,2026-12-28,23bd4ba,1,finish,0.0,0.0,62.4,0.0,4.0,,0,902,59775,,"r33's clone from the ECO stage on, with register clock gates sized for slew (three to ICGx2): own clock check passes at SS / TT / FF (skew 44.0 / 32.0 / 26.3 ps, slew 45.8 / 34.0 / 30.8 ps) and every own script and refusal case passes; pulled to df751cb (same netlist, no stage rerun): sign-off --only logic,layout,decks,timing PARTIAL with 21 passed and none failed, setup +61.6 ps, hold +4.0 ps; CI's targets but the bench pass"
r35,2026-12-28,df751cb,1,signoff,0.0,0.0,61.6,0.0,4.0,,0,902,59775,15659,"release 1.7: clean-checkout make signoff at 8 threads (sign-off at 12), 81 minutes, exit 0, layout byte-identical to r34's: SIGNOFF PASS, 28 checks, figures recorded; every own script and refusal case passes (own skew 44.0 / 32.0 / 26.3 ps, insertion 314.1 ps, slew 45.8 ps at SS; make ir 12.37 mW outside the macros, VDD 1.81% and VSS 1.25% at 1.25x); power 37.4 mW, IR 1.30% / 1.23%; lines 99.1%, branches 98.8%, mutants 28 of 30 and 19 of 20"
r35,2026-12-28,df751cb,1,release,0.0,0.0,61.6,0.0,4.0,,0,902,59775,15659,"signoff run --release -j 12 on the r35 checkout, 69 minutes: SIGNOFF PASS, 29 checks (record within 2%); release 1.7; the bench alone gives lines 98.4%, branches 98.3%, mutants 28 of 30 and 18 of 20 (survivors 5, 7, 103, 105; 103 is caught only by the MBIST fault run)"
