=====================================================
r03: sign-off's logic checks on the placed netlist
=====================================================

Before routing, the sign-off command's logic and gate-level checks were run on the synthesized netlist and the
detailed placement of commit ``201df06`` (a configuration pointing ``files.synth`` and ``files.def`` at that build),
to find faults that routing would not change.

First attempt, on commit ``d1dc213``'s reset synchronizer::

    FAIL  crossings    6 of 7 items passed
          fail unlisted/func: 639 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
          u_ue_list.upd_ack (clk_core)

Synthesis had mapped the scan bypass of the core reset synchronizer, ``scan_mode ? !rst_n : !stage[1]``, to one
``OA222x2`` with a consensus term ``(!rst_n | !stage[1])``. That term is redundant in logic but keeps the raw port in
the reset's cone, and case analysis on ``scan_mode`` cannot cut it, so 639 registers looked as if the raw reset
reached them in functional mode. The ring synchronizer happened to map to a ``NAND2`` and an ``OA21`` and was clean.
The bypass is now an instantiated ``AO22x1`` inside ``reset_sync``, whose ``scan_mode`` input blocks the port in
functional mode. Keeping the module's borders in synthesis alone did not help, because the cell inside was the same.

Second attempt, after the crossing entries were written and ``[[inserted]]`` named the scan insertion:

=========  ==========  =================================================================================
check      result      note
=========  ==========  =================================================================================
size       pass        49,861 cells against 104,000
structure  pass        no latch, loop, constant output, unread input or badly driven net
crossings  pass        7 of 7 items: two reset synchronizers, four handshake synchronizers, two qualified
                       buses (the ring shadow and the status holding register)
gatesim    pass        24 of 24: every bench run on the synthesized and the placed netlist, from three
                       random starts and from all ones
equiv      pass        with ``scan_en`` = 0, scan outputs not compared
rtl        pass        1,075 of 31,041 points (lane products) rest on 20,000 random cycles, not on a proof
=========  ==========  =================================================================================

Not run here: every layout and timing check, which need the routed design.
