# u_sequencer._1999_ (AND2x2) stands inside spare group 20 and drives only the D pin of u_sequencer.us_start. On
# release 1.3's finished layout its paths keep 380 ps of setup slack at SS and 140 ps of hold at FF, so the two
# spare stages and their short wires cannot bring either check near its target.
disconnect u_sequencer._1999_
gate NAND2x1 A=net2442 B=net1312 Y=spare_rehearsal_and
gate INVx2 A=spare_rehearsal_and Y=u_sequencer._1066_
