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
