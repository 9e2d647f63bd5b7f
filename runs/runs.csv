run,date,rtl_commit,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
place-1,2026-12-23,f67ca16,detailed placement,+0.84,0.00,+0.05,not routed,not routed,670000,46.7,runs/place_1.rst
cts-1/grt-1,2026-12-23,f67ca16,global route,+0.089,0.00,+0.160,0,not routed,2356474 (with macros),41 (rows),runs/cts_grt_1.rst
