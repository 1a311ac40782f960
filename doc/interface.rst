=========
Interface
=========

pucch_rx has three valid/ready streaming ports on ``clk_core`` (samples and sounding estimates in, reports out), a
configuration ring on ``clk_ring``, and scan. The processing behind the ports is given in the specification. This
document gives what is seen at each port, the report words, the ring's bit map and status word, and what happens
wherever two requests meet on one address or resource.

Ports
=====

=================  ===  =====  ==========  =============  ==================================================================
port               dir  width  clock       during reset   meaning
=================  ===  =====  ==========  =============  ==================================================================
``clk_core``       in   1                                 core clock, 941 ps
``rst_core_n``     in   1      async                      core reset, active low
``clk_ring``       in   1                                 ring clock, 10 ns, asynchronous to ``clk_core``
``rst_ring_n``     in   1      async                      ring reset, active low
``smp_valid``      in   1      clk_core                   a sample word is offered
``smp_ready``      out  1      clk_core    0              the ingest takes the offered word at this edge
``smp_data``       in   64     clk_core                   antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q from bit 0 up,
                                                          signed 16 bits each
``smp_first``      in   1      clk_core                   the word is subcarrier 0 of a symbol
``smp_symbol``     in   4      clk_core                   symbol number in the slot, read with ``smp_first``
``srs_valid``      in   1      clk_core                   a sounding word is offered
``srs_ready``      out  1      clk_core    0              the sounding ingest takes the offered word at this edge
``srs_data``       in   64     clk_core                   per-PRB channel estimate, in the sample word layout
``srs_entry``      in   3      clk_core                   UE list entry of the update
``srs_prb``        in   6      clk_core                   PRB of the estimate, 0 to 50
``srs_last``       in   1      clk_core                   last word of the update
``rpt_valid``      out  1      clk_core    0              a report word is offered
``rpt_ready``      in   1      clk_core                   the UCI decoder takes the offered word at this edge
``rpt_data``       out  64     clk_core                   report word
``rpt_last``       out  1      clk_core                   second and last word of a report
``ring_si``        in   1      clk_ring                   serial data into ``sr[265]``
``ring_so``        out  1      clk_ring    0              ``sr[0]``
``ring_shift``     in   1      clk_ring                   shift ``sr`` by one bit at this edge
``ring_update``    in   1      clk_ring                   copy ``sr`` to the shadow and request a list update
``ring_capture``   in   1      clk_ring                   request the status word into ``sr[63:0]``
``scan_en``        in   1                                 shift enable of every scan flop, test enable of every clock gate
``scan_mode``      in   1                                 bypasses both reset synchronizers
``scan_in``        in   16                                chain inputs; chain 15 is the ``clk_ring`` chain
``scan_out``       out  16                                chain outputs
=================  ===  =====  ==========  =============  ==================================================================

Streaming ports
===============

A word moves at a rising edge of ``clk_core`` at which ``valid`` and ``ready`` are both 1. A sender may raise
``valid`` at any time and must hold the word and ``valid`` until the transfer. ``smp_ready`` and ``srs_ready`` may
rise and fall in any cycle. ``rpt_valid`` stays 1 and ``rpt_data`` and ``rpt_last`` stay unchanged until the word is
taken, except that the core reset drops ``rpt_valid`` at once and the word is lost.

``smp_ready`` and ``srs_ready`` fall only when their input buffers are full, or during a core reset. The ingest's buffer
fills when the target half of a new symbol has not been released, when the gather holds the bank of the next word, or
when the sequencer waits for the report FIFO. The sounding ingest's buffer fills because the ingest takes no word in the
cycle after each prior that it writes or in the two cycles after an update's last word, and none while a prior waits for
``u_snd_bank``.

Shared resources
================

=================================================  ===============================================================================
requests that meet                                 outcome
=================================================  ===============================================================================
gather read and ingest write on one grid bank      the gather reads, the write waits a cycle. Words are written in order and none is
                                                   lost
first word of a symbol and an unreleased half      the word waits in the ingest until every UE-symbol of the earlier symbol in that
                                                   half has been gathered
estimator read and sounding write on               the estimator reads, the write waits. The estimator reads half ``cur`` and the
``u_snd_bank``                                     sounding ingest writes the other half, so they never meet on one word
a sounding update completing while its UE's        ``pending`` is set. The running occasion keeps the prior it started with (or none);
occasion runs                                      the new half becomes current at the entry's next ``t`` = 0
a second update for an entry with a pending half   its first word clears ``pending`` and it rewrites the idle half. The earlier update
                                                   is never used
an update for an entry that is not active          accepted and discarded
a list update changing an entry that has a         ``pending`` and ``prior_valid`` clear, and the rest of that update is discarded up
pending half or an update in progress              to its ``srs_last`` word
``ring_update`` during an occasion                 the new list waits for the next symbol 0, so the running occasion completes and
                                                   reports with the old list
``ring_update`` while an update request is open    ignored. ``sr`` is not copied
``ring_capture`` while a capture is open           ignored
``ring_update`` and ``ring_shift`` at one edge     the shadow takes ``sr`` as it was before the edge, and ``sr`` shifts
``ring_update`` and ``ring_capture`` at one edge   both requests open and complete independently
capture load and ``ring_shift`` at one edge        the load wins, and the shift is lost. The status is in ``sr`` by the 8th rising
                                                   edge of ``clk_ring`` after the ``ring_capture`` edge, and the controller must
                                                   not shift at any of those 8 edges
a full report FIFO                                 the detector waits with the symbol's reports, the sequencer waits for the
                                                   detector, and the ingest fills its buffer and drops ``smp_ready``. No report is
                                                   dropped
=================================================  ===============================================================================

Report words
============

A report is two words, the second with ``rpt_last`` = 1. The fields are defined in the specification's Detector and
Estimator sections.

======  =========  ==============================================================================================
word    bits       field
======  =========  ==============================================================================================
0       2:0        UE entry
0       4:3        status: 0 detected, 1 DTX, 2 LBT failure, 3 no probe
0       5          data occupied
0       6          prior used (``prior_valid`` during the occasion)
0       7          ``n_floor``: 1 when ``Nocc < 4 * Lc * NPm``, so that ``N`` is the floor (release 1.4 on, 0 before)
0       11:8       symbol ``s`` at which the occasion ended
0       15:12      0
0       39:16      ``usat(floor(E / 256), 24)``
0       63:40      ``usat(floor(N / 256), 24)``
1       23:0       ``zre`` (signed)
1       47:24      ``zim`` (signed)
1       63:48      ``usat(floor(H / 256), 16)``
======  =========  ==============================================================================================

Configuration ring
==================

The ring is a 266-bit shift register ``sr`` on ``clk_ring``. At a rising edge with ``ring_shift`` = 1,
``sr <= {ring_si, sr[265:1]}``. ``ring_so`` is ``sr[0]``. A list is therefore shifted in with bit 0 first. The
fields of the list are defined in the specification's UE list section.

=============  =====================  ===============================================================
bits           field                  layout
=============  =====================  ===============================================================
24e + 23:24e   UE entry ``e``, 0..7   [0] valid, [3:1] m, [8:4] u, [12:9] cs, [16:13] s0, [17] lc4,
                                      [19:18] c, [21:20] beta, [23:22] 0
10m + 201:192  probe ``m``, 0..4      [0] valid, [5:1] u, [9:6] cs
249:242        ``thr_det``
257:250        ``thr_lbt``
265:258        ``thr_code``
=============  =====================  ===============================================================

``ring_update`` = 1 at a rising edge copies ``sr``, as it was before that edge, into the shadow register and raises
the update request, unless a request is already open, in which case it is ignored. The core side sees the request
through ``sync_2ff`` and applies the shadow to the core list before the next symbol with ``s`` = 0 is sequenced (the
specification's Sequencing section), then raises its acknowledge. The ring side lowers the request when it sees the
acknowledge, and the core side lowers the acknowledge when it sees the request fall. A request is open from the edge
that raises it until the ring side has seen the acknowledge low again, two ``clk_ring`` edges after the core lowers it.
The shadow register does not change while the request is open.

``ring_capture`` = 1 at a rising edge raises the capture request, unless one is open. The core side copies its status
word into a holding register and raises its acknowledge. When the ring side sees the acknowledge it loads ``sr[63:0]``
with the holding register and lowers its request. That load takes precedence over a shift at the same edge. The status
is in ``sr`` by the 8th rising edge of ``clk_ring`` after the ``ring_capture`` edge, and the controller must not shift
at any of those 8 edges. At the rated clocks a new ``ring_capture`` is taken from the 6th rising edge after the one that
opened the capture.

====== ========================================================================================================
bits   status word field
====== ========================================================================================================
7:0    symbols sequenced since the core reset, modulo 256
11:8   UE-symbols of the last sequenced symbol
23:12  cycles from the start of its first UE-symbol to the start of its last (0 when it had one or none)
31:24  dropped sample words since the core reset, saturating at 255
39:32  reports made since the core reset, modulo 256, counted when a report's last word enters the report FIFO
40     a list update is waiting to be applied
63:41  in-band energy ``T`` of the last sequenced symbol, ``usat(T, 23)``
====== ========================================================================================================

Resets against ports
====================

========================  ==========================================================================================
event                     what the ports show
========================  ==========================================================================================
``rst_core_n`` falls      ``smp_ready``, ``srs_ready`` and ``rpt_valid`` are 0 from that moment, before the next edge,
                          so no word moves at the edge where the reset takes effect. A report word offered at that
                          moment is lost, and every word held inside is dropped. A capture completes as at any other
                          time
``rst_core_n`` rises      ``smp_ready`` and ``srs_ready`` stay 0 until at least the third rising edge of ``clk_core``.
                          A sender may hold ``valid`` from the first cycle, and its word is then taken normally
``rst_ring_n`` falls      ``ring_so`` is 0 from the first rising edge of ``clk_ring`` after ``rst_ring_n`` falls. The
                          core ports keep running. An update request still open is withdrawn, and the core may or
                          may not have applied the list. An open capture is withdrawn
``rst_ring_n`` rises      ``sr`` shifts from the third rising edge of ``clk_ring`` after ``rst_ring_n`` rises. A shift
                          at the first two is lost
========================  ==========================================================================================

The minimum length of each reset and what it clears are given in the specification's Resets section.
