run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow_slice_synth,synthesis,-0.198,,,,,2557.3
flow_slice_floorplan,floorplan,,,,,,5145.1
flow_slice_place,placement,0.048,0.000,,,,3214.5
flow_slice_groute,global route,-0.040,-0.140,,112 gcell edges (165 tracks),,3241.4
