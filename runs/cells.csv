run,level,date,sq_width,cells,logic_cells,buffers,registers,macros,cell_area_um2,slvt_cells,slvt_pct,estimated_slack_ps
syn,rck,2026-12-25,16,15898,15890,6,3432,4,2393.6,1096,6.9,6
syn,dck,2026-12-25,16,12984,12977,6,2642,2,1948.5,577,4.4,2
syn,lsc,2026-12-25,16,5416,5405,9,1879,5,829.6,7,0.1,1
sweep,rck,2026-12-25,12,12464,12456,6,2936,4,1893.1,511,4.1,1
sweep,rck,2026-12-25,14,14000,13992,6,3184,4,2122.9,764,5.5,1
sweep,rck,2026-12-25,16,15898,15890,6,3432,4,2393.6,1096,6.9,6
sweep,dck,2026-12-25,12,11558,11551,6,2482,2,1741.9,356,3.1,1
sweep,dck,2026-12-25,14,12305,12298,6,2562,2,1849.0,531,4.3,6
sweep,dck,2026-12-25,16,12984,12977,6,2642,2,1948.5,577,4.4,2
