run,level,stage,WNS,TNS,hold,overflow,DRC,area,commit
2026-12-25-rck-banks middle,rck,place,0.0,0.0,28.9,217 gcell edges short,not routed,3818,fc4adc5+
2026-12-25-rck-banks ends,rck,place,0.0,0.0,,2 gcell edges short,not routed,,fc4adc5+
2026-12-25-rck-banks screened,rck,place,0.0,0.0,28.5,0 gcell edges short,not routed,3953,fc4adc5+
2026-12-25-dck-logs ends,dck,place,0.0,0.0,26.2,0 gcell edges short,not routed,3674,fc4adc5+
2026-12-25-lsc-scan-ports first,lsc,place,-12.1,-15.3,3.2,,not routed,,fc4adc5+
2026-12-25-lsc-scan-ports chain ends,lsc,place,0.0,0.0,3.7,,not routed,44235,fc4adc5+
2026-12-25-lsc-scan-ports no SLVT buffers,lsc,place,-8.7,-8.7,3.4,,not routed,44346,fc4adc5+
2026-12-25-lsc-scan-ports small SLVT out,lsc,place,0.0,0.0,2.5,0 gcell edges short,not routed,44287,fc4adc5+
2026-12-25-lsc-scan-ports fence,lsc,place,-190.4,-2129.3,25.2,4006 gcell edges short,not routed,,fc4adc5+
2026-12-25-rck-banks final netlist,rck,place,0.0,0.0,27.7,0 gcell edges short,not routed,3951,fc4adc5+
2026-12-25-dck-logs final netlist,dck,place,0.0,0.0,27.9,0 gcell edges short,not routed,3672,fc4adc5+
2026-12-25-lsc-scan-ports final netlist,lsc,place,0.0,0.0,2.6,0 gcell edges short,not routed,44320,fc4adc5+
2026-12-25-rck-pin-access first,rck,route,-41.4,-41.4,,0 gcell edges short,9,,7f15435+
2026-12-25-rck-pin-access strip closed,rck,route,-51.0,-108.6,,0 gcell edges short,27,,7f15435+
2026-12-25-rck-pin-access M5 off pin edges,rck,GDS,0.0,0.0,7.9,0 gcell edges short,0,4136,7f15435+
2026-12-25-rck-clock-slew cluster span and ECO,rck,GDS,0.0,0.0,9.9,0 gcell edges short,0,,7f15435+
2026-12-25-dck-route first,dck,GDS,0.0,0.0,11.5,0 gcell edges short,0,3792,7f15435+
2026-12-25-rck-clock-slew scan_en out of repair,rck,GDS,0.0,0.0,9.4,0 gcell edges short,0,4125,377dc16+
2026-12-25-dck-route scan_en out of repair,dck,GDS,0.0,0.0,12.0,0 gcell edges short,0,3790,377dc16+
2026-12-25-partitions-memory-clock rck one level up,rck,GDS,0.0,0.0,9.5,0 gcell edges short,0,4119,377dc16+
2026-12-25-partitions-memory-clock dck one level up,dck,GDS,0.0,0.0,11.8,0 gcell edges short,0,3777,377dc16+
2026-12-25-lsc-route first tree,lsc,cts,-151.2,-2165.8,3.4,,not routed,,377dc16+
2026-12-25-lsc-route cfg_clk balanced,lsc,grt,-14.4,-21.4,10.2,8978 gcell edges short,not routed,,377dc16+
2026-12-25-lsc-route pass-through over corridor,lsc,GDS,0.0,0.0,2.3,900 gcell edges short,6921,44092,377dc16+
2026-12-25-lsc-route port buffers BUFx4f,lsc,grt,-65.0,-729.6,10.0,1589 gcell edges short,not routed,,377dc16+
2026-12-25-lsc-route same settings again,lsc,grt,-66.9,-781.0,10.1,913 gcell edges short,not routed,,377dc16+
2026-12-25-lsc-route group 12 um wider,lsc,grt,-86.5,-1111.9,10.0,4504 gcell edges short,not routed,,377dc16+
2026-12-26-lsc-floorplan taller region,lsc,grt,-53.2,,10.0,5511 gcell edges short,not routed,,a4a04ec+
2026-12-26-lsc-floorplan bit rows,lsc,GDS,-26.1,-119.8,9.9,10 gcell edges short,0,,4c0fdc7
2026-12-26-lsc-floorplan no channel cells,lsc,cts,-49.5,-123.3,10.0,2134 gcell edges short,not routed,,372b4d8+
2026-12-26-lsc-floorplan M7 slivers,lsc,grt,-52.5,-88.1,10.0,53547 gcell edges short,not routed,,372b4d8+
2026-12-26-lsc-floorplan clock entry buffers,lsc,cts,-269.3,-10155.3,-295.2,not run,not routed,,372b4d8+
2026-12-26-lsc-floorplan interface M4-M6,lsc,GDS,-61.1,,10.0,1635 gcell edges short,0,,372b4d8
2026-12-26-lsc-floorplan channels filled,lsc,GDS,-43.1,-193.6,2.6,1230 gcell edges short,0,,25e07b1
2026-12-26-partition-budgets dck scan_in and rng_*,dck,GDS,0.0,0.0,11.5,0 gcell edges short,0,2333,25e07b1+
2026-12-26-partition-budgets rck strip 250 ps,rck,eco,-59.1,,10.2,2004 gcell edges short,7,,25e07b1+
2026-12-26-signoff top,lsc,GDS,-122.1,-2111.0,5.0,1384 gcell edges over (free tracks),0,1928,f1f227b
2026-12-26-closure rck budgets,rck,grt,,,,1973 gcell edges over,not routed,,fbc8a7f~
2026-12-26-closure rck status port west,rck,grt,,,,1436 gcell edges over,not routed,,fbc8a7f~
2026-12-26-closure rck passage entrance,rck,GDS,16.5,0.0,10.1,1350 gcell edges over,0,,fbc8a7f~
2026-12-26-closure rck screens fenced,rck,route,,,,2252 gcell edges over,8,,95f51c4+
2026-12-26-closure rck final,rck,GDS,17.2,0.0,14.0,1376 gcell edges over,0,2978,6958b24
2026-12-26-closure lsc strip repeaters,lsc,GDS,10.8,0.0,10.1,1086 gcell edges over (M7),0,,fbc8a7f+
2026-12-26-closure lsc final,lsc,GDS,14.1,0.0,10.0,1621 gcell edges over (1613 on M7),0,,95f51c4
2026-12-26-clean-signoff lsc,lsc,GDS,15.7,0.0,7.6,1077 gcell edges over (M7),0,2048,ed8bb0a
2026-12-26-eco base top repair against flat margin,lsc,GDS,-16.2,-16.2,7.6,1077 gcell edges over (M7),0,,f39e1f5+
2026-12-26-eco base top port SLVT swaps,lsc,GDS,15.7,0.0,7.6,1077 gcell edges over (M7),0,2048,9e244d8
2026-12-26-eco rck revision 1,rck,GDS,16.8,0.0,14.0,not rerun (incremental),0,2980,f2d3790
2026-12-26-eco lsc revision 1 full repair,lsc,GDS,11.4,0.0,10.2,not rerun (incremental),0,,ad4692b+
2026-12-26-eco lsc revision 1 no repair,lsc,GDS,-1041.5,,10.4,not rerun (incremental),0,,ad4692b+
2026-12-26-eco lsc revision 1 changed nets,lsc,GDS,10.9,0.0,10.2,not rerun (incremental),0,,f2d3790
2026-12-26-release make signoff revision 0,lsc,GDS,15.7,0.0,7.6,1077 gcell edges over (M7),0,2048,ae4a281
2026-12-26-release lsc revision 1 sign-off,lsc,GDS,7.6,0.0,8.7,not rerun (incremental),0,2096,993efb1
2026-12-26-eco-top spares region leaves,lsc,GDS,11.2,0.0,10.4,not rerun (incremental),0,,a4abd6e+
2026-12-26-eco-top tree joins held segments,lsc,GDS,10.4,0.0,10.4,not rerun (incremental),0,,a4abd6e+
2026-12-26-eco-top setup by routed repair,lsc,GDS,11.7,0.0,10.3,not rerun (incremental),0,,2cb7a5b
2026-12-26-eco-top lsc revision 1 sign-off,lsc,GDS,3.3,0.0,1.5,not rerun (incremental),0,2072,ab8f678
2026-12-26-eco-top two flops a leaf,lsc,GDS,10.7,0.0,10.3,not rerun (incremental),0,,bec339a+
2026-12-26-eco-top cells 8 um up,lsc,GDS,11.6,0.0,10.2,not rerun (incremental),0,,bec339a+
2026-12-26-eco-top one flop a leaf,lsc,GDS,-238.5,,10.2,not rerun (incremental),0,,bec339a+
2026-12-26-eco-top long nets M6-M7,lsc,GDS,-328.0,,10.1,not rerun (incremental),0,,bec339a+
2026-12-26-eco-top long nets M5-M7,lsc,GDS,-325.0,,10.1,not rerun (incremental),0,,bec339a+
2026-12-26-release make signoff revision 1,lsc,GDS,3.3,0.0,1.5,not rerun (incremental),0,2072,bec339a
2026-12-27-revision2 stepping 0x02 first plan,lsc,GDS,-104.1,,,not rerun (metal only),,,da0d1e9+
2026-12-27-revision2 stepping 0x02 one XOR a bit,lsc,GDS,-68.9,,,not rerun (metal only),,,da0d1e9+
2026-12-27-revision2 stepping 0x00,lsc,GDS,39.3 (rdata[0]),,27.9 (rdata[0]),not rerun (metal only),0,,e07c7cd
2026-12-27-revision2 clock attempt 1,lsc,GDS,-1.5,-1.5,,not rerun (metal only),0,,e07c7cd+
2026-12-27-revision2 clock attempt 2,lsc,GDS,0.1,0.0,2.4,not rerun (metal only),0,,e07c7cd+
2026-12-27-revision2 clock attempt 3,lsc,GDS,2.6,0.0,2.8,not rerun (metal only),0,,206618a
2026-12-27-release make signoff revision 2,lsc,GDS,2.6,0.0,2.8,not rerun (metal only),0,2072,889a21d
2026-12-27-r3-layout rck,rck,GDS,27.9,0.0,16.2,29 tracks on 27 gcell edges,0,2959,97b473b
2026-12-27-r3-layout dck,dck,GDS,27.8,0.0,12.1,0,0,2343,97b473b
2026-12-27-r3-layout top pins placed again,lsc,grt,,,,"7,604 tracks over",not routed,,93abfee+
2026-12-27-r3-layout top M6 every 1.35 um,lsc,GDS,,,,0,57 (extraction stopped),,f57e805+
2026-12-27-r3-layout top M6 0.864 um,lsc,GDS,,,,348 tracks over,0,,3746d29-
2026-12-27-r3-layout top M6 1.0 um,lsc,GDS,35.8,0.0,14.2,3 tracks over,0 (sign-off DRC M6.W.2 failed),2108,c773baa
2026-12-27-r3-layout top kept,lsc,GDS,26.9,0.0,13.4,0,0,2052,97b473b
2026-12-27-r3-trial first run,lsc,GDS,26.9,0.0,13.3,not rerun (metal only),0,2052,97b473b
2026-12-27-r3-recovery rck ICGx1 gates at the pins,rck,GDS,,,,,0,,9f4b515+
2026-12-27-r3-recovery rck ICGx5 one buffer a gate,rck,GDS,,,,18 tracks over,0,,cfc9158+
2026-12-27-r3-recovery rck gates by the placer buffer lifted,rck,GDS,30.2,0.0,15.5,25 tracks on 25 gcell edges,0,2992,8026bbc
2026-12-27-r3-recovery dck gates at the pins hold 15,dck,GDS,31.3,0.0,15.9,1 track on 1 gcell edge,0,2352,8026bbc
2026-12-27-r3-recovery top ICGx1 RCK views,lsc,GDS,-19.9 (router),,15.1 (router),2 tracks over,0,,cfc9158+
2026-12-27-r3-recovery top kept tree lead 10,lsc,GDS,,,,1 track over,0,,a2f7efc+
2026-12-27-r3-recovery top final,lsc,GDS,2.0,0.0,13.5,1 track on 1 gcell edge,0,2096,a56f1ae
2026-12-27-r3-trial recorded run,lsc,GDS,2.0,0.0,13.5,not rerun (metal only),0,2096,e9b52b9
2026-12-27-r3-trial full run with the trial expectation,lsc,GDS,2.0,0.0,13.5,not rerun (metal only),0,2096,77c7d97
2026-12-27-release-1.2.1 make signoff revision 3,lsc,GDS,2.0,0.0,13.5,1 track on 1 gcell edge,0,2096,13fe274
2026-12-28-r4-layout rck,rck,GDS,29.8,0.0,16.0,305 tracks on 248 gcell edges,0,2977,159b697
2026-12-28-r4-layout dck,dck,GDS,27.2,0.0,16.0,3 tracks on 3 gcell edges,0,2373,159b697
2026-12-28-r4-layout top first (51 pins over the slew limit),lsc,GDS,,,,,,,159b697
2026-12-28-r4-layout top strip chains of partition pins,lsc,GDS,2.2,0.0,13.6,1 track on 1 gcell edge,0,2110,1308e4e
2026-12-28-r4-layout make signoff revision 4,lsc,GDS,2.2,0.0,13.6,1 track on 1 gcell edge,0,2110,676cf42
2026-12-28-chirp-start-reset make signoff revision 4,lsc,GDS,2.2,0.0,13.6,1 track on 1 gcell edge,0,2110,bde5c56
