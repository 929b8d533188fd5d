run,commit,stage,clock_ns,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
r01,8410c4d,global placement,8.51,-1.16,-68.47,-0.56,471 (GPL estimate),not run,558594,22207,first synthesis and placement; trim depth 32; all setup misses start at s_axis_tvalid
