=========
Interface
=========

pucch_rx has three valid/ready streaming ports on ``clk_core`` (samples and sounding estimates in, reports out), a
configuration ring on ``clk_ring``, and scan. The processing behind the ports, the ring's bit map and the report word
layout are given in the specification. This document gives what is seen at each port and what happens wherever two
requests meet on one address or resource.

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

``smp_ready`` and ``srs_ready`` fall only when their input buffers are full, or during a core reset. The ingest's
buffer fills when the target half of a new symbol has not been released, when the gather holds the bank of the next
word, or when the sequencer waits for the report FIFO. The sounding ingest's buffer fills only while the estimator keeps
``u_snd_bank`` busy.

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
capture load and ``ring_shift`` at one edge        the load wins, and the shift is lost. The controller must not shift for 8
                                                   ``clk_ring`` cycles after ``ring_capture``
a full report FIFO                                 the detector waits with the symbol's reports, the sequencer waits for the
                                                   detector, and the ingest fills its buffer and drops ``smp_ready``. No report is
                                                   dropped
=================================================  ===============================================================================

Resets against ports
====================

========================  ==========================================================================================
event                     what the ports show
========================  ==========================================================================================
``rst_core_n`` falls      ``smp_ready``, ``srs_ready`` and ``rpt_valid`` are 0 from that moment, before the next edge,
                          so no word moves at the edge where the reset takes effect. A report word offered at that
                          moment is lost, and every word held inside is dropped
``rst_core_n`` rises      ``smp_ready`` and ``srs_ready`` stay 0 until at least the third rising edge of ``clk_core``.
                          A sender may hold ``valid`` from the first cycle, and its word is then taken normally
``rst_ring_n`` falls      ``ring_so`` is 0. The core ports keep running. An update request still open is withdrawn,
                          and the core may or may not have applied the list. An open capture is withdrawn
``rst_ring_n`` rises      shifting may start at the first rising edge of ``clk_ring`` after the reset synchronizer
                          releases, two edges after ``rst_ring_n`` rises
========================  ==========================================================================================

The minimum length of each reset and what it clears are given in the specification's Resets section.
