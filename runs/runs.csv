run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01-first-synthesis,ce59af0,synthesis,-0.007,,,,,73749,estimate of the layout; 169573 cells 46225 registers
03-synthesis-margin-before,ce59af0,placement,-0.0616,-0.2857,-0.0055,,,,ideal clocks
03-synthesis-margin-after,ce59af0,placement,-0.0232,-0.0780,-0.0079,,,,ideal clocks
05-placement-at-speed,387fa3e,placement,-0.0101,-0.0248,-0.0082,0.099,,79027,ideal clocks; 185594 cells; die 474.12 x 317.52 um
