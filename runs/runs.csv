run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,record
lane-r1,b9185c9,qpv_lane,signoff,0.0269,0,0.0058,0,0,5067.0,33377,runs/qpv_lane_route.rst
pepino_qpv_place0,bd57c19,pepino_qpv,place,-0.1145,-0.1795,,,,3965,,pepino_qpv_first_layout.rst
pepino_qpv_place1,d9822d4,pepino_qpv,place,0.1319,0,,,,3966,,pepino_qpv_first_layout.rst
pepino_qpv_cts1,d9822d4,pepino_qpv,cts,-0.1717,-124.95,0.0101,,,3766,,pepino_qpv_first_layout.rst
pepino_qpv_cts2,c6d9671,pepino_qpv,cts,0.0724,0,0.0102,,,,,pepino_qpv_first_layout.rst
pepino_qpv_eco1,f0f0ff4,pepino_qpv,eco,0.1227,0,0.0135,0,0,3986,30439,pepino_qpv_first_layout.rst
pepino_qpv_eco5,5c6b3ae,pepino_qpv,eco,0.0935,0,0.0138,0,0,3996,30929,pepino_qpv_first_layout.rst
pepino_qpv_checks3,5c6b3ae,pepino_qpv,signoff slack clocks electrical,0.1066,0,0.0134,,,,,pepino_qpv_first_layout.rst
lane-r2,b9185c9-dirty,qpv_lane,eco,0.0101,0,-0.0016,0,0,,,runs/qpv_lane_ports.rst
lane-r3,5ff35b3,qpv_lane,signoff slack electrical,0.0200,0,0.0081,0,0,,33866,runs/qpv_lane_hold.rst
lane-r5,bba3df2,qpv_lane,signoff,0.0377,0,0.0097,0,0,4922.6,32760,runs/qpv_lane_hold.rst
