# report word 0 bit 7 (n_floor), release 1.4
#
# release 1.3: u_detector.det_push_data[7] has D = u_detector._07056_ from AO32 u_detector._13356_, that is
# hold & Q (A1 net1352, A2 A3 _3042_) or push & z_re[7] (B1 u_detector._05118_, B2 u_detector._06528_), and loads 0
# in word 0. The resynthesized netlist builds the D input as AO332 u_detector._14647_ with a third term, room &
# n_floor (u_detector._04852_ and u_detector._08270_). Both already exist in release 1.3's netlist: the ROOM state
# decode is u_detector._05052_ and the floor compare, the select of entry_n's low bits, is u_detector._08075_, each
# equal to its resynthesized twin on random register values.
#
# the AO32 no longer serves and is tied off in place
disconnect u_detector._13356_

# old terms, inverted: not (hold & Q or push & z_re[7])
gate AOI22x1 A1=net1352 A2=_3042_ B1=u_detector._05118_ B2=u_detector._06528_ Y=spare_n_floor_old

# new term, inverted: not (room & n_floor)
gate NAND2x1 A=u_detector._05052_ B=u_detector._08075_ Y=spare_n_floor_new

# either term sets D: the OAI22 with its pairs joined is a NAND2 of the two inverted terms, because the group
# nearest the cone has one NAND2 and the line above takes it
gate OAI22x1 A1=spare_n_floor_old A2=spare_n_floor_old B1=spare_n_floor_new B2=spare_n_floor_new Y=u_detector._07056_
