# the capture handshake's core half without the core reset, release 1.8, on the spare stage's layout of the part with
# 128-word memories
#
# u_ue_list.u_cap_req_sync takes D = cap_req & !rst at meta (AND2 _05_, whose A _4151_ is cap_req, the inverted QN of
# u_ring.cap_req) and D = !(meta QN | rst) at q (NOR2 _04_), and u_ue_list.cap_ack takes D = !(q QN | rst) (NOR2
# u_ue_list._1514_), since its next state is cap_req_sync whenever the reset is low. Without the reset each D is
# cap_req or one inversion of a QN already there.
#
# the three gates no longer serve and are left with their outputs open, so that the reset nets keep their pins and
# wiring
open u_ue_list.u_cap_req_sync._05_
open u_ue_list.u_cap_req_sync._04_
open u_ue_list._1514_

# meta takes cap_req, through an AND2 with its inputs joined, since each group holds two inverters
gate AND2x2 A=_4151_ B=_4151_ Y=u_ue_list.u_cap_req_sync._03_

# q takes meta
gate INVx2 A=u_ue_list.u_cap_req_sync._01_ Y=u_ue_list.u_cap_req_sync._02_

# cap_ack takes q
gate INVx2 A=u_ue_list._0009_ Y=u_ue_list._0703_
