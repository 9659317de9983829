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
