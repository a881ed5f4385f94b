run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane-place-65k,ca97db1,lane,place,-7.4,-111.0,-10.6,1.24%,,8661
lane-place-50k,ca97db1,lane,place,-29.0,-69.6,-4.8,1.91%,,6968
lane-cts-tree,351b8b0,lane,cts,6.2,0.0,13.8,,,7348.9
lane-route-first,f294ca9,lane,route,-18.8,-61.0,-6.4,0,1,
