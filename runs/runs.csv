run,record,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,slvt_pct
place-1,first_placement.rst,4cc7c9d,place,-0.603,-157.914,-0.007,496,,8249.8,57757,19.6
place-2,first_placement.rst,4cc7c9d,place,-0.594,-78.271,-0.009,0,,8100.9,55447,16.5
