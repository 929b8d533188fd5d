run,commit,stage,clock_ns,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
r01,8410c4d,global placement,8.51,-1.16,-68.47,-0.56,471 (GPL estimate),not run,558594,22207,first synthesis and placement; trim depth 32; all setup misses start at s_axis_tvalid
r02,1243cfc,global placement,8.51,+0.62,0.00,-0.55,GPL estimate 33% of tiles,not run,651478,25633,trim depth 64; input port restructured; hold misses are the SRAM inputs (1024 endpoints) before repair
