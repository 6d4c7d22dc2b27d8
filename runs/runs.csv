run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,commit,date
first-placement,4_place,-1102.5,-2200295.0,not run,0.10,not routed,28396,85266,52.00 (57 placed),uncommitted,2026-12-22
buffers-and-scan-enable,4_place,-783.2,-1298673.4,not run,0.10,not routed,28602,87207,52.00 (58 placed),uncommitted,2026-12-22
