run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
fdb_cache-r1,fdb_cache,place,-181.2,-56491.8,-3.1,,,29816,112075
fdb_cache-r2,fdb_cache,cts,-183.4,-86986.5,8.5,,,31253,124219
fdb_cache-r3,fdb_cache,cts,19.3,0.0,6.3,,,31162,120512
