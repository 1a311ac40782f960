run,date,commit,stage,lanes,cells,std_area_um2,core_um,wns_ps,tns_ps,hold_ps,overflow,drc,slice_moved,note
r01,2026-12-23,2eeb3f4,synthesis,6,51126,,,-212,,,,,,trial synthesis at 6 7 8 lanes; LANES set to 6
r02,2026-12-23,8c15f30,detail_place,6,56189,7999,188.838x118.260,10.5,0,,,,0,landing flow from empty; ideal clocks
r03,2026-12-23,201df06,detail_place,6,49861,,,,,,,,,logic checks before routing: crossings fixed by a library-cell reset bypass
