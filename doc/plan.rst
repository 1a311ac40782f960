================================
pucch_rx specification
================================

pucch_rx receives the interlaced PUCCH of one 20 MHz listen-before-talk (LBT) subband of an 80 MHz NR-U carrier. It
takes frequency-domain samples of two receive antennas at 30 kHz subcarrier spacing, correlates them against the
sequences of up to eight configured UEs, despreads their cover codes, estimates and combines the channel, and reports
each UE's occasion as detected, DTX, LBT failure or unmeasured. The chip holds four instances, one for each subband.

The block is hardened flat on ASAP7 as the single level ``pucch_rx``. Its core clock ``clk_core`` runs at 1.0625 GHz
(941 ps). The configuration ring runs on ``clk_ring`` at 100 MHz, asynchronous to the core clock. From release 1.5 a
second part of the block runs the same design with ``clk_core`` at 1.2 GHz (833 ps) in the same footprint, and
`The part at 1.2 GHz`_ gives what differs.

Every arithmetic step below is bit-exact. The reference model (``model/pucch_model.py``) implements this text, and the
testbench compares the design's reports with it word for word.

Notation
========

=================  ==========================================================================================
``rnd(x, s)``      half-up rounding of an integer ``x`` by ``s`` bits: ``floor((x + 2**(s-1)) / 2**s)``
``sat(x, w)``      ``x`` limited to the signed ``w``-bit range ``[-2**(w-1), 2**(w-1) - 1]``
``usat(x, w)``     ``x`` limited to the unsigned range ``[0, 2**w - 1]``
``e(v)``           energy of a complex 16-bit value: ``floor((re*re + im*im) / 256)``, exact, 24 bits
``a``              receive antenna, 0 or 1
=================  ==========================================================================================

Every narrowing in the design is ``sat(rnd(...))`` unless this text says otherwise. Complex values are held as
a real part and an imaginary part of equal width.

Carrier grid
============

A symbol carries 612 subcarriers, numbered ``sc`` = 0 to 611. PRB ``p = sc div 12`` (0 to 50) and subcarrier
``k = sc mod 12``. Interlace ``m`` (0 to 4) holds PRBs ``p = m + 5n``, where ``n`` is the PRB's index in the interlace,
0 to ``NP(m) - 1``, with ``NP(0) = 11`` and ``NP(m) = 10`` for ``m`` = 1 to 4. A slot holds symbols 0 to 13.

Clocks and resets
=================

==============  ========  =================================================================================
clock           period    runs
==============  ========  =================================================================================
``clk_core``    941 ps    ingest, grid banks, gather, lanes, estimator, detector, report FIFO, sequencer,
                          core UE list, core halves of the ring handshakes
``clk_ring``    10 ns     ring shift register, shadow register, ring halves of the handshakes
==============  ========  =================================================================================

Each reset is asserted asynchronously and released through a two-flop synchronizer (``reset_sync``) of its own
clock. The registers that a reset clears (`Resets`_) take it synchronously from that synchronizer's output. The enable of every
logic clock gate is ORed with its domain's reset, so that the logic behind it sees clock edges while its reset is
asserted.

SRAM clocks
-----------

Each of the eight SRAMs has a clock gate of its own inside its wrapper ``sram_256x64``. The gate's enable is the
registered enable that drives the macro's ``ce_in`` (``bank_ce[b]`` of the gather for the grid banks, ``est_ce`` of
the estimator for ``u_est_bank``, and ``snd_rd_ce`` OR ``snd_wr_en`` for ``u_snd_bank``). The macro's clock
therefore rises at exactly those rising edges of ``clk_core`` at which ``ce_in`` is 1, and at no other. A memory
that is not accessed sees no edge, which removes the clock-pin energy that the macro's Liberty charges at every
edge, accessed or not.

The macros have no reset, so their gates are not opened by it. The enables are reset to 0, so during a core reset
a macro sees at most the edge that completes an access already registered when the reset was asserted, and then
none until the reset ends and the first access follows. A ring reset does not reach the SRAM clocks. With
``scan_en`` = 1 (scan shift) every SRAM clock runs at every edge of ``clk_core``, and the macros take whatever
enable, write enable, address and data the chains hold, so memory contents are not kept across a scan test. In
scan capture (``scan_mode`` = 1, ``scan_en`` = 0) the gates follow the enables as in functional operation.

The effect of each reset, its minimum length and the port behaviour are given in `Resets`_.

Processing
==========

Sample ingest
-------------

A sample word is accepted when ``smp_valid`` and ``smp_ready`` are both 1 at a rising edge of ``clk_core``. Its
layout, from bit 0 up, is antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q, each a signed 16-bit value.

A word with ``smp_first`` = 1 starts a symbol, with the symbol number taken from its ``smp_symbol``. The following words
are subcarriers 1, 2 and so on of that symbol. When 612 words have been accepted the symbol is complete and is passed to
the sequencer. A word with ``smp_first`` = 1 that arrives before the symbol is complete starts a new symbol, and the
incomplete one is dropped without counting its words. Words accepted while no symbol is open (after a complete symbol
and before the next ``smp_first``, or after a reset) are dropped. Each dropped word increments the dropped-word counter
of the status word. A symbol number above 13 is taken modulo 16 as given and matches no occasion, so such a symbol is
written and released without any UE-symbol.

Subcarrier ``sc`` of symbol ``s`` is written to grid bank ``b = p mod LANES`` at word address
``{h, slot * 12 + k}`` with ``h = s mod 2`` (bit 7) and ``slot = p div LANES``. ``LANES`` is the number of lanes and
of grid banks, 6 in this design (`Size`_). A half uses 108 of its 128 words at ``LANES`` = 6. A half holds one symbol.

The ingest accepts the first word of a symbol only when the target half has been released by the sequencer, that is
when every UE-symbol of the earlier symbol in that half has been gathered. A word waits in the ingest while the gather
reads its bank in the same cycle. The gather always wins the bank. ``smp_ready`` falls when the ingest's two-word
input buffer is full.

In-band energy
~~~~~~~~~~~~~~

For each accepted word of a symbol, each of the four 16-bit values is rounded to 12 bits,
``x12 = sat(rnd(x16, 4), 12)``, and the word's energy is ``i0*i0 + q0*q0 + i1*i1 + q1*q1`` of those 12-bit values.
The symbol's in-band energy is ``T = floor(S / 1024)``, where ``S`` is the exact sum over its 612 words (``T`` fits 24
bits). ``T`` goes to the detector with the completed symbol.

UE list
-------

The list holds eight UE entries (0 to 7) and five probe entries, one for each interlace. It lives in ``clk_core``
flops and is loaded from the configuration ring (`Configuration ring`_).

==============  ======  ========================================================================================
UE field        bits    meaning
==============  ======  ========================================================================================
``valid``       1       entry in use
``m``           3       interlace, 0 to 4
``u``           5       base sequence, 0 to 29
``cs``          4       cyclic shift, 0 to 11
``s0``          4       first symbol of the occasion
``lc4``         1       cover code length ``Lc``: 0 gives 2, 1 gives 4
``c``           2       own cover code, 0 to ``Lc - 1`` (bit 1 is ignored when ``Lc`` = 2)
``beta``        2       weight of the sounding prior in quarters, 0 to 3
==============  ======  ========================================================================================

A UE entry is active when ``valid`` = 1, ``m`` <= 4, ``u`` <= 29, ``cs`` <= 11 and ``s0 + 2*Lc`` <= 14. An entry that
fails any of these is treated exactly as an invalid one. Its occasion is symbols ``s0`` to ``s0 + 2*Lc - 1`` of every
slot. Within it, offset ``t = s - s0`` is a DMRS symbol when ``t`` is even and a data symbol when ``t`` is odd, with
index ``j = t div 2`` (0 to ``Lc - 1``).

==============  ======  ========================================================================================
probe field     bits    meaning
==============  ======  ========================================================================================
``valid``       1       probe in use
``u``           5       base sequence, 0 to 29
``cs``          4       cyclic shift, 0 to 11, one that no UE of the interlace uses
==============  ======  ========================================================================================

A probe entry is active when ``valid`` = 1, ``u`` <= 29 and ``cs`` <= 11.

Thresholds are three unsigned 8-bit values with four fraction bits (Q4.4): ``thr_det``, ``thr_lbt`` and
``thr_code``.

Sequencing
----------

When a symbol ``s`` is complete, the sequencer builds its list of UE-symbols in this order:

1. each active UE entry ``e`` = 0 to 7 whose occasion contains ``s``;
2. each active probe entry ``m`` = 0 to 4 for which some UE-symbol of step 1 is on interlace ``m``.

A symbol therefore has at most 13 UE-symbols. Each takes exactly 24 cycles of the gather, and the UE-symbols of one
symbol start on consecutive multiples of 24 cycles with no idle cycle between them. When the last UE-symbol of the
symbol has left the gather, the symbol's half is released to the ingest. A symbol with no UE-symbol is released at once.
The next complete symbol is sequenced only after the detector has finished the previous symbol's end (`Detector`_),
which waits for room in the report FIFO for each of its reports.

An entry's occasion is open from its ``t`` = 0 UE-symbol to its last one. A UE-symbol of an entry whose occasion is
not open is left out of the list, so an occasion whose first symbol never arrived gives no UE-symbol and no report.
A new ``t`` = 0 symbol opens the occasion again, whatever came before.

If a list update is waiting (`Configuration ring`_) when a symbol with ``s`` = 0 is about to be sequenced, the new list
is applied first and that symbol is sequenced with it. Entries whose fields changed lose their open occasion.

Gather and lanes
----------------

A UE-symbol is gathered in two passes of 12 cycles. In pass ``q`` (0, 1) and cycle ``k`` (0 to 11) of the pass, lane
``l`` (0 to ``LANES - 1``) reads subcarrier ``k`` of PRB index ``n = LANES*q + l`` of interlace ``m``, which is PRB
``p = m + 5n`` in bank ``(m + 5l) mod LANES``, at the address given in `Sample ingest`_. A lane with ``n >= NP(m)`` is
idle in that pass. Each lane reads only the five banks ``(m + 5l) mod LANES`` for ``m`` = 0 to 4, so each crossbar
output is a 5:1 multiplexer.

Lane pipeline, counted from the bank address register:

=====  ==============================================================  ===================================
stage  register                                                        width
=====  ==============================================================  ===================================
G0     bank address and enable                                         8 + 1 per bank
G1     SRAM access (the macro's own register)
G2     bank read register                                              52 per bank
G3     crossbar output register (5:1 selection by ``m``)               52 per lane
G4     lane input register, ``x12 = sat(rnd(x16, 4), 12)``             4 x 12 per lane
L1     four partial products per antenna                               8 x 20 per lane
L2     product rounded to 16 bits                                      2 x 2 x 16 per lane
L3     accumulator, ``acc <= clear ? r : acc + r``                     2 x 2 x 20 per lane
L4     PRB result ``Y = sat(rnd(acc, 3), 16)``                         2 x 2 x 16 per lane
=====  ==============================================================  ===================================

G2 and G3 hold bits 3 to 15 of each 16-bit value, because rounding by 4 bits never reads bits 0 to 2. Bank address
to lane input register is four cycles (G0 to G4), within the required five. The accumulator's clear is
asserted with the product of ``k`` = 0, so each PRB starts without a bubble, and L4 takes the accumulator's final value
at the same edge.

The phase of subcarrier ``k`` of PRB index ``n`` for a UE (or probe) with base sequence ``u`` and cyclic shift ``cs`` is,
in steps of 15 degrees,

``ph = (3 * phi(u, k) + 2 * (((cs + 5n) * k) mod 12)) mod 24``

with ``phi(u, k)`` in {-3, -1, 1, 3} from `Base sequences`_. The de-rotating phasor is ``w = (C[d], S[d])`` with
``d = (24 - ph) mod 24`` from `Phasor table`_. For each antenna, with ``x = (xi, xq)`` the lane input,

``pr = xi*wc - xq*ws``, ``pi = xi*ws + xq*wc`` (exact), ``r = (sat(rnd(pr, 5), 16), sat(rnd(pi, 5), 16))``

and ``acc`` sums ``r`` over ``k`` = 0 to 11. Twelve products of 16 bits fit 20 bits, so ``acc`` never wraps.
``Y[n][a]`` is the L4 value of PRB index ``n``, antenna ``a``.

A lane's L4 register keeps its value until the lane next completes a PRB. In pass 1 only lanes 0 to
``NP(m) - LANES - 1`` complete a PRB, so the other lanes keep their pass-0 results until the next UE-symbol's pass 0
ends.

Each lane has a clock gate of its own (``lane_clk[l]`` in ``pucch_rx``). The gate opens in the cycle of a UE-symbol's
start pulse ``us_start`` and stays open through the three cycles before the first beat and the 24 beats of both
passes, whether or not the lane has a PRB in them, and then until the cycle after the lane's last L4 result of that
UE-symbol. An isolated UE-symbol on interlace ``m`` therefore gives lane ``l`` exactly 34 rising edges if it has a PRB
in pass 1 (``LANES + l < NP(m)``) and 28 if it has not, the first at the edge after the pulse. Starts 24 cycles apart
keep the gate open through a whole symbol's list. The gate is also open while ``rst_core`` is asserted, so that the
lane registers take their reset, and in every cycle with ``scan_en`` = 1. In functional operation a lane clock
therefore has no rising edge later than 34 cycles after the last start, outside the core reset.

Estimator
---------

The estimator takes the ``Y`` of each UE-symbol, PRB by PRB. Its memory ``u_est_bank`` holds, for each UE entry
``e`` and PRB index ``n``, the despread DMRS sum ``D[e][n]`` at address ``{0, e, n}`` and the despread data sum
``X[e][n]`` at ``{1, e, n}``, each word holding both antennas in the sample word layout. Walsh code ``c`` of length
``Lc`` has chips ``w_c(j) = (-1) ** popcount(c & j)``.

For a UE entry with own code ``c``, on its UE-symbol of index ``j``:

- DMRS symbol: ``D_new = sat((j == 0 ? 0 : D_old) + w_c(j) * Y, 16)`` for each part, written back.
- data symbol, ``j < Lc - 1``: ``X_new = sat((j == 0 ? 0 : X_old) + w_c(j) * Y, 16)``, written back.
- data symbol ``j = Lc - 1`` (the occasion's last symbol): ``X = sat(X_old + w_c(j) * Y, 16)`` is formed and not
  written. ``D`` is read and, for each PRB and antenna,

  - ``Dm = sat(rnd(D, log2(Lc)), 16)``, the mean DMRS estimate;
  - ``h = sat(rnd((4 - beta) * Dm + beta * P, 2), 16)`` when the entry's prior is valid, else ``h = Dm``, where ``P``
    is the entry's current prior for that PRB (`Sounding priors`_);
  - ``E += e(D)``, ``H += e(h)``, ``Z += conj(h) * X`` (exact, ``Z`` complex).

  After the last PRB the estimator hands ``E`` (unsigned, ``usat`` 32), ``H`` (``usat`` 32) and
  ``z = (sat(rnd(Zre, 10), 24), sat(rnd(Zim, 10), 24))`` to the detector for entry ``e``.

For a probe entry the estimator forms ``Pr = sum of e(Y[n][a])`` over its PRBs and both antennas (exact, fits 29 bits)
and hands it to the detector as the probe energy of interlace ``m`` for this symbol. A probe touches no memory.

The estimator makes at most 22 accesses to ``u_est_bank`` in a UE-symbol (a read and a write, or two reads, for each
PRB) and at most 11 reads of ``u_snd_bank``.

Sounding priors
---------------

The SRS receiver sends an entry's update as a run of words tagged ``srs_entry`` and ``srs_prb``, in increasing PRB
order, ending with a word that has ``srs_last`` = 1. A word is accepted when ``srs_valid`` and ``srs_ready`` are both 1.
An update carries per-PRB estimates ``S[p]`` (sample word layout) over the entry's interlace and both neighbouring
interlaces, at most 31 words. The sounding ingest filters them, as they arrive, into one prior per PRB of the entry's
interlace, ``P[n]``, and writes it to ``u_snd_bank`` at ``{h, e, n}`` in the entry's idle half ``h``.

The filter, for entry ``e`` on interlace ``m`` (taken from the core list when the update's first word arrives), keeps a
left value ``L`` (with its PRB index ``nL``) and a centre value ``C`` (with ``nC``). For each word with PRB ``p``:

1. ``p`` > 50: ignored.
2. ``p mod 5 == (m + 4) mod 5``: ``L = S``, ``nL = (p + 1 - m) / 5``.
3. ``p mod 5 == m``: if a centre is held, emit it with no right value. Then ``C = S``, ``nC = (p - m) / 5``.
4. ``p mod 5 == (m + 1) mod 5``: if a centre is held and ``nC == (p - 1 - m) / 5``, emit it with right value ``S``.
5. any other ``p``: ignored.

After a word with ``srs_last`` = 1 has been handled, a held centre is emitted with no right value and the filter is
cleared. Emitting centre ``C`` at ``nC`` writes ``P[nC] = sat(rnd(l + 2*C + r, 2), 16)`` for each part, where ``l`` is
``L`` if ``nL == nC`` and ``C`` otherwise, and ``r`` is the right value if there is one and ``C`` otherwise. A centre
is no longer held once emitted, and ``L`` is forgotten when its centre is emitted. A PRB index that receives no centre
keeps the value that the half held before.

Each UE entry has three state bits: ``cur`` (the current half), ``pending`` and ``prior_valid``, all cleared by the core
reset.

- The first word of an update for an entry clears its ``pending``. The update writes half ``1 - cur``.
- When the update's last word has been handled and its last prior written, ``pending`` is set.
- At the start of the entry's first UE-symbol of an occasion (``t`` = 0), if ``pending`` is 1, ``cur`` toggles,
  ``pending`` clears and ``prior_valid`` is set. A prior therefore never changes within an occasion.
- An update for an entry that is not active is accepted and discarded.
- When a list update changes any field of a UE entry, that entry's ``pending`` and ``prior_valid`` clear, and the rest
  of an update for it that is in progress is discarded up to and including its ``srs_last`` word.

``srs_ready`` never waits for a pending half. The sounding ingest handles one word a cycle from its two-word input
buffer, but none in the cycle after each prior that it writes, none in the two cycles after an update's last word, and
none while a prior waits for the estimator to leave ``u_snd_bank`` idle. ``srs_ready`` falls when that buffer is full,
and during the core reset.

Detector
--------

The detector keeps, for each UE entry, the occasion sums ``Nocc`` (unsigned 32 bits, saturating), ``Tocc`` (unsigned
28 bits, saturating) and a ``no_probe`` flag, all cleared at the entry's ``t`` = 0. At the end of each symbol ``s``,
once the symbol's last UE-symbol has left the estimator, for each active entry whose occasion contains ``s``: ``Tocc``
adds the symbol's ``T``, ``Nocc`` adds the probe energy ``Pr`` of the entry's interlace for this symbol, and
``no_probe`` is set if no probe of that interlace ran in this symbol.

For each entry whose occasion ends at ``s`` the detector then decides, in entry order, with ``NPm = NP(m)``:

1. ``N = max(Nocc, 4 * Lc * NPm)``. The floor stands for noise of one unit of ``e`` in every PRB-antenna sum, so an
   all-zero or fully muted band is never measured as noiseless. From release 1.4 on, the report flags a decision
   that rests on the floor: ``n_floor`` is 1 when ``Nocc < 4 * Lc * NPm`` and 0 otherwise, equality included, where
   ``N`` is the same either way.
2. If ``no_probe``: status 3 (no probe measured on the interlace).
3. Else if ``32 * E > thr_det * N``: status 0 (detected).
4. Else if ``B < thr_lbt * max(2 * E, N)``, where ``B = floor(Tocc * NPm * 79 / 256)`` is sixteen times the
   in-band energy on the scale of ``N`` (the four fraction bits of the threshold): status 2 (LBT failure). The whole band is then no stronger than the UE's own, undetected, energy
   or the noise.
5. Else: status 1 (DTX). Other transmitters held the band, but not this UE.

``2 * E`` and ``N`` are on one scale: both count one unit of ``e`` for each PRB-antenna sum of each symbol of the
occasion. The data occupancy flag is ``1024 * NPm * e24(z) > thr_code * H * N``, where ``e24(z) = zre*zre + zim*zim``
of the 24-bit ``z``. It is reported as 0 unless the status is 0.

The decisions of a symbol's end produce one report each, in entry order.

Reports
-------

A report is two words on ``rpt_``, the second with ``rpt_last`` = 1. A word is taken when ``rpt_valid`` and
``rpt_ready`` are both 1. The report FIFO holds 16 words, the one offered on ``rpt_data`` included. When it cannot take
the reports of a symbol's end, the sequencer waits, which in turn stops the ingest through ``smp_ready``. No report is
dropped. The words are laid out as the interface description's Report words section gives.

The noise field carries ``usat(floor(N / 256), 24)``, which reads 0 for every ``N`` under 256, and the floor is 80
to 176. Report word 0 bit 7 therefore carries ``n_floor`` from release 1.4 on, for every status as the noise field
is, so that the decoder can tell a decision on a muted band or an empty probe from one on measured noise. Releases
1.0 to 1.3 give 0 there. Bits 15:12 stay 0.

Configuration ring
==================

The UE list, the probes and the thresholds reach the core over a 266-bit shift register on ``clk_ring``. A ring
update copies it into a shadow register, and a four-phase handshake moves the shadow into the core list before the
next symbol with ``s`` = 0 is sequenced (`Sequencing`_). A capture moves the core's status word back the other way.
The bit map, the handshakes and the status word are given in the interface description's Configuration ring section.
The throughput figure is ``span / (count - 1)`` of the status word for a symbol of 13 UE-symbols, and must be 24.

Resets
======

========== ============================================= ===================== ====================================
reset      clears                                        minimum length        ports while asserted
========== ============================================= ===================== ====================================
rst_core_n every ``clk_core`` register but the bank read 4 ``clk_core`` cycles ``smp_ready``, ``srs_ready`` and
           data paths, the status holding register and                         ``rpt_valid`` are 0 from the
           the core half of the capture handshake:                             moment of assertion
           ingest, open and queued symbols, sequencer,
           core list (every entry invalid), ``cur``,
           ``pending``, ``prior_valid``, detector sums,
           report FIFO, status counters, core half of
           the update handshake
rst_ring_n ``sr``, both ring-side request flops and      4 ``clk_ring`` cycles ``ring_so`` is 0 from the first
           their synchronizers. The shadow register                            rising edge of ``clk_ring`` after
           keeps its value                                                     assertion
========== ============================================= ===================== ====================================

Memory contents are not cleared by either reset. The grid banks are always written before they are read, and
``u_snd_bank`` is read only for an entry whose ``prior_valid`` is set.

A reset of one domain alone leaves the other domain running. An update request that the ring side raised before a core
reset is seen again after it and applied at the next symbol 0. The core half of the capture handshake takes no reset
and follows the ring's request alone, so a capture completes through a core reset as at any other time. ``sr[63:0]``
then holds the status word that the core took, which is the reset state's if it took the request during the reset. A
ring reset withdraws an open request of either handshake and the core side drops its acknowledge, so the list may or
may not have been applied and ``sr`` is cleared. In no case does a partly loaded list or status word appear. The shadow
is loaded only at the edge that raises an update request, and the holding register only when the core takes a capture
request, and neither changes again until the ring side has seen the acknowledge low.

After ``rst_core_n`` rises, ``smp_ready`` and ``srs_ready`` rise no earlier than the third rising edge of
``clk_core``. With ``scan_mode`` = 1 the synchronizer is bypassed and the reset ends with the port, so the ready
signals may rise at the first edge after it. A sender may hold ``valid`` from the first cycle. ``rpt_valid`` stays 0 until a report exists.

Test
====

Every flip-flop is a scan flop except those of the reset synchronizers, and every scan flop is on a chain except the
spare flops (`Spare cells`_), whose data, scan-in and scan-enable pins are tied low. They are scan flops of the chains'
type, so that a later metal change can stitch one into a chain. The core domain has 15 chains and the ring
domain one (``scan_in[15]`` to ``scan_out[15]``). ``scan_en`` selects shift in every scan flop and enables every clock
gate. ``scan_mode`` bypasses both reset synchronizers, so that the reset ports drive the resets directly. Because
ASAP7's scan flop has only an inverting output, every stage of a chain inverts the data, as do some buffers between
stages, and the scan check counts the inversions of each chain from the netlist.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``: one for each lane, the estimator, the detector,
the report FIFO and the ring logic, and one inside each SRAM wrapper (`SRAM clocks`_). ``scan_en`` drives the test
enable of all eighteen.

Units
=====

One module per file in ``rtl/``. All units but ``ring`` run on ``clk_core``, and their synchronous reset is the
released core reset ``rst_core`` (active high).

================  =======================================================================================
module            contents
================  =======================================================================================
``pucch_rx``      top: reset synchronizers, clock gates, the eight SRAM wrappers, the units
``pucch_rx_pkg``  sizes, field layouts, phasor and base sequence tables
``ingest``        sample port, framing, in-band energy, grid-bank write requests, half flags
``gather``        per bank G0 and G2 registers with the ingest arbitration, the 5:1 crossbar and G3
``lane``          G4 rounding, phasor generator, complex multipliers, accumulators, L4 (``LANES`` instances)
``phasor_gen``    the lane's phase and phasor, pipelined beside the gather
``base_seq_rom``  ``phi(u, k)``, shared by all lanes
``estimator``     ``u_est_bank`` and ``u_snd_bank`` read ports, despreading, smoothing, energies, ``z``
``snd_ingest``    sounding port, prior filter, ``u_snd_bank`` writes, ``cur``, ``pending``, ``prior_valid``
``detector``      occasion sums, decisions, report words
``rpt_fifo``      16-word report FIFO and the ``rpt_`` port registers
``sequencer``     symbol queue, UE-symbol lists, the 24-cycle schedule, open occasions, status word
``ue_list``       core copy of the list, active decode, changed-entry detection, core halves of the handshakes
``ring``          ``clk_ring`` shift register, shadow, ring halves of the handshakes
``sram_256x64``   ``fakeram_256x64`` with its clock gate
``clock_gate``    wrapper of ``ICGx1_ASAP7_75t_R``
``sync_2ff``      two-flop synchronizer
``reset_sync``    reset synchronizer with the scan bypass
================  =======================================================================================

Internal interfaces
-------------------

The sequencer starts a UE-symbol with a one-cycle pulse ``us_start`` and holds its descriptor until the next start.
The gather, the lanes, the estimator and the detector each keep their own copy and their own cycle count from that
pulse, delayed by their fixed pipeline depth.

==================  =====  =====================================================================================
descriptor field    bits   meaning
==================  =====  =====================================================================================
``us_kind``         2      0 DMRS, 1 data, 2 probe
``us_entry``        3      UE entry, or the probe's interlace
``us_m``            3      interlace
``us_u``            5      base sequence
``us_cs``           4      cyclic shift
``us_half``         1      grid half (symbol parity)
``us_j``            2      DMRS or data index
``us_lc4``          1      ``Lc`` = 4
``us_code``         2      own cover code
``us_beta``         2      prior weight
``us_prior``        1      ``prior_valid`` of the entry
``us_prior_half``   1      ``cur`` of the entry
``us_last``         1      last symbol of the occasion
``us_sym_last``     1      last UE-symbol of the symbol
==================  =====  =====================================================================================

==============================  ==========  ====================================================================
signal                          from, to    meaning
==============================  ==========  ====================================================================
``ing_wr_*`` (valid, bank,      ingest,     one grid-bank write offered for the next cycle, taken when
addr, data), ``ing_wr_take``    gather      ``ing_wr_take`` is 1 (the gather does not read that bank then)
``ing_sym_done``, ``_sym``,     ingest,     a symbol is complete in half ``sym mod 2``, with its in-band
``_energy``                     sequencer   energy ``T``
``seq_release[1:0]``            sequencer,  the half is free again
                                ingest
``lane_y_*``                    lanes,      L4 values and a pass-end strobe for each lane
                                estimator
``est_done`` and results        estimator,  per UE-symbol: kind, entry, ``E``, ``H``, ``z``, probe energy,
                                detector    ``us_last``, ``us_sym_last``
``seq_sym_*``                   sequencer,  per symbol: number, ``T``, open-occasion and occasion-end masks
                                detector
``det_busy``                    detector,   the previous symbol's end is not finished
                                sequencer
``occ_start`` (pulse, entry)    sequencer,  an entry's ``t`` = 0 UE-symbol starts
                                snd_ingest
``list_changed[7:0]``           ue_list,    entries whose fields changed, pulsed when a list is applied
                                several
``snd_rd_busy``                 estimator,  the estimator reads ``u_snd_bank`` in the next cycle, so no write
                                snd_ingest
==============================  ==========  ====================================================================

Size
====

``LANES`` is 6 in this design, set by the trial synthesis (51,126 cells at 6, 54,380 at 7, 59,717 at 8). Six comes
nearest the requirements' estimate of 52,000 placed cells both before placement and after it, since a placed trial at
eight lanes grew by 5.5%, which gives about 53,900 at six. Banks follow lanes, so there are six grid banks and eight SRAMs in all. The 24 cycles of a UE-symbol do not
depend on the lane count.

==============================  ===================
unit                            synthesized cells
==============================  ===================
lanes (6)                       18,777
gather (bank registers, xbar)   2,913
ingest                          2,301
sounding ingest                 2,112
estimator                       7,488
detector                        8,655
report FIFO                     3,636
sequencer, UE list, ring        3,544
top, tables, gates, wrappers    1,700
total                           51,126
==============================  ===================

These figures replace the plan's estimate of about 42,500 at eight lanes. The detector's exact 73-bit threshold
products, the estimator's 16 x 16 multipliers and the report FIFO held in flops account for most of the difference.

Size and outline
----------------

The RTL is frozen at commit ``12cba5c``. The outline frozen with it took the 1.6:1 ratio on the core, and is replaced
by the one below, in which the top level's slot sets the ratio: the die is the 1.6:1 rectangle. The core is the die less a margin of 2.16 um on each side, on whole sites (0.054 um) and rows
(0.27 um), and the core less the macros holds the synthesized standard-cell area with scan flops at 48%. Two grids
meet these exactly at 1.6:1: 434 rows of 3,520 sites (48.0%, a die of 194.400 x 121.500 um) and 435 rows of 3,528
sites (47.7%, 194.832 x 121.770 um). The first is used, because it is nearer the 48% that placement and routing were
judged at and gives the top level the smaller slot.

============================================  ==========================================
figure                                        frozen value
============================================  ==========================================
synthesized cells                             50,303
standard-cell area, before and after scan     7,261.9 um2, 7,999.7 um2
macro area (8 SRAMs)                          5,617.9 um2
die                                           194.400 x 121.500 um, 23,619.6 um2, 1.6:1
core (2.16 um margin on each side)            190.080 x 117.180 um, 22,273.6 um2 (3,520 sites, 434 rows)
utilization at the floorplan                  48.0% of the core less macros, 61.1% of the whole core
a third of the core width, plus 16 tracks     63.36 um + 1.02 um = 64.38 um
reserved M7 bands (die x, um)                 18.384 to 38.724, 53.308 to 77.268, 91.852 to 112.192
reserved M7 width                             64.64 um (20.34 + 23.96 + 20.34)
============================================  ==========================================

A later RTL change needs a reason from a report, a review or a failing test, and keeps this outline.

Floorplan
=========

Utilization is standard-cell area over the core area less the macro footprints, as placement density is usually
counted. The floorplan script also reports all instance area, macros included, over the whole core, the figure that
the floorplan tool and sign-off print. The die is a rectangle 1.6 times as wide as high, and the core inside its
margin is sized at 48% utilization from the synthesized netlist with scan flops (`Size and outline`_).

The eight SRAMs are ``fakeram_256x64`` (16.72 x 42 um, every pin on the west edge on M4, read data in the lower
18 um). The six grid banks form a ring in two rows of three, north B0 B1 B2 and south B5 B4 B3 from west to east, so
that cyclically consecutive banks stand next to each other.

=====  ====  ===========  ==========  =====================================================
row    bank  orientation  lane        pins open into
=====  ====  ===========  ==========  =====================================================
north  B0    MY           2           the gap between B0 and B1
north  B1    R0           1           the gap between B0 and B1
north  B2    R0           0           the gap between B1 and B2
south  B5    R180         3           the gap between B5 and B4
south  B4    MX           4           the gap between B5 and B4
south  B3    MX           5           the gap between B4 and B3
=====  ====  ===========  ==========  =====================================================

Lane ``l`` faces bank ``(5l + 2) mod 6``, the centre of the five it reads, and never reads bank ``(5l + 5) mod 6``.
Its crossbar wires therefore span at most two bank columns along the band, plus the band's height. The orientations
put every read pin on the side nearest the lane band and every bank's pins into a gap, which holds that bank's
address, write and read registers. The north row is flush with the core's north edge and the south row with its south
edge, because rows under 14 um beside a macro get no taps.

The bank columns stand in the west part of the core, west to east with a gap between each pair sized for the bank
registers and their share of the gather. The ingest takes a strip west of them, sized from its cells. The lane band
between the macro rows is only about 33 um high, and the six lanes with the gather need about 8,000 um2 at the target
density, so the band runs the whole width of the core. Each lane's slice registers stand in front of its bank, and its
multipliers and accumulators spread along the band. The region east of the bank columns holds the estimator, the
detector, the report FIFO, the sequencer, the UE list and the ring, with ``u_est_bank`` and ``u_snd_bank`` flush with
the core's east edge, one in each row. The longest crossbar wire spans two bank columns and the band. The first
figure below shows release 1.1's detailed placement, whose cells the ECO leaves in place, and the second the
congestion of its clock-tree stage.

.. figure:: pictures/placed.png
   :width: 720

   Release 1.1's detailed placement of the part at 1.0625 GHz. Drawn by ``make PICTURE_STAGE=detail_place
   PICTURE_RESOLUTION=0.2 PICTURE_FILE=doc/pictures/placed.png picture`` on the build folder of run r54.

.. figure:: pictures/congestion.png
   :width: 360

   Routing congestion of the clock-tree stage of the part at 1.0625 GHz, from OpenROAD's own global router, which
   ends with no overflow at 21.72% usage. The lane band between the west bank columns is the busiest region, where
   the crossbar wires cross two columns. Drawn by ``make congestion`` (``build/pucch_rx/cts/congestion.png``) on the
   build folder of run r54.

Each lane's crossbar output and lane input registers are placed by the project's slice-placement script in
bit-ordered columns in front of its bank and fixed before global placement. The number of them that moved between
slice placement and routing is recorded in the run table and must be zero.

Pins follow the edges: ``smp_`` and ``srs_`` west, ``rpt_`` east, ``ring_``, ``scan_``, clocks and resets south, with
``clk_core`` near the middle of the south edge.

From release 1.1 on, the floorplan keeps release 1.0's bank gap (21.78 um) and its pins, so that the banks, the M7
bands and every pin stand where the top level placed and wired them, whatever the netlist's cell areas. The pins come
from ``flow/pins_1.0.tcl``, which ``scripts/frozen_pins.py`` wrote from release 1.0's floorplan, and the floorplan
check fails where a pin or a band differs from release 1.0.

Signals use M2 to M7, with M1 for cell pins and rails, and the supply straps M8 and M9. The top level keeps vertical
bands of M7 whose total width is at least a third of the core width plus a margin of 16 tracks (1.02 um). They lie
over the three grid-bank columns, which give 50.2 um, and are widened into the gaps beside them, because that falls
short of a third at ``LANES`` = 6. Nothing of the block, power vias included, is drawn on M7 in those bands. The power
grid is M1 and M2 rails, an M5 and M6 mesh, and M8 and M9 straps, stacked down to M6 only outside the bands. The
block's supply pins are its M9 straps.

Spare cells
-----------

From release 1.3 on, the rows carry spare cells, so that a functional fix after tape-out needs new masks for the metal
and via layers only. They were added to release 1.2's layout before fill, on free sites, and no cell of release 1.2
moved. A group holds 16 cells on two or three adjacent rows within 8 um:

============  =========================================================================================
kind          cells
============  =========================================================================================
logic         two ``INVx2``, ``BUFx8``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``,
              ``AOI22x1``, ``OAI22x1`` and ``FAx1``, LVT, or SLVT in a group within 20 um of a cell that
              release 1.2 swapped to SLVT, so that a fix on a late cone keeps its speed
delay         one ``HB1xp67``, LVT, for a hold fix, freed from the list of cells not to use for the same
              reason as the ECO's delay cells (`Timing closure`_)
registers     two ``SDFHx1``, LVT, the scan flop of the chains
ties          two ``TIELOx1``, LVT
============  =========================================================================================

Groups stand on a checkerboard lattice with a pitch of 17 um over the rows, each at the free window nearest its
lattice point, with groups added where a cell was still farther than 19 um and taken out where the others covered
their cells. Every logic cell then lies within 18.6 um (Manhattan, from its centre to a group's centre) of a whole
group, against a limit of 20 um. Release 1.3 has 48 groups, 768 spare cells (1.4% of the placed cells), 34 groups
in SLVT and 14 in LVT. A spare covers no via of release 1.2's routing.

Every spare input is tied low through a tie cell of its group: ``spare_gNN_lo0`` holds the logic inputs and
``spare_gNN_lo1`` the delay cell and the flops' data, scan-in and scan-enable pins. Outputs are left open. A spare flop
is clocked, because a register clock pin without a clock fails the constraints, so its clock pin is on a ``clk_core``
leaf (`Timing closure`_). Every spare cell and net is named ``spare_gNN_KIND`` or ``spare_gNN_loN`` after its group
``NN``, so that checks and a later change can find them. The hand-off's spare list gives each one's name, cell,
threshold voltage, place, group and input nets (integration notes, Spare cells), and the figure below shows the
groups over the layout.

.. figure:: pictures/spares.png
   :width: 720

   The 48 spare groups over release 1.3's finished layout of the part at 1.0625 GHz. Drawn by ``make spare-picture``
   (``build/pucch_rx/eco_spare_finish/spares.png``) on the build folder of run r54.

Timing
======

====================  ====================================================================================
item                  budget
====================  ====================================================================================
corners               SS 0.63 V 100 C (setup and hold), FF (hold), TT (power), each with 5% OCV on cells and
                      nets and 10% on the SRAMs, whose Liberty is typical only
uncertainty           28 ps setup, 8 ps hold
``smp_``, ``srs_``    inputs 375 ps after the mean clock arrival at the registers, 0 ps hold
``smp_ready``,        outputs 375 ps, the FFT and SRS receiver sitting beside the block
``srs_ready``
``rpt_`` outputs      470 ps, the UCI decoder being across the die
``rpt_ready``         input 470 ps
``ring_``             4 ns in and out against ``clk_ring``
``scan_in``,          200 ps in and out against the clock of the chain's first and last flop, in both modes
``scan_out``
drive and load        ``BUFx4_ASAP7_75t_R`` and 10 fF on every port
modes                 ``func``, and ``shift`` with both clocks at 10 ns and ``scan_en`` = 1
====================  ====================================================================================

Every port is registered next to its pin, ``rpt_ready`` included. Each SRAM's clock pin is clocked about 60 ps ahead of
its bank's address, enable and write-data registers (G0), which covers the macro's 50 ps input hold at every corner
without hold buffers. The read registers (G2) stay on the common clock and gain that time on setup, since read data
leaves the macro about 218 ps after its clock.

The lead comes from a clock branch of each SRAM's own: a buffer at an early tap of the ``clk_core`` tree, a wire to
the macro, the SRAM's clock gate and a pin buffer beside the clock pin. The gate cell cannot drive the pin's 25 fF
itself within the macro's 227 ps slew limit at SS, so the pin buffer is sized for that load, and the tap is chosen
earlier by the gate's delay. The gate's enable comes from a G0 register, which is clocked after the gate, so the
enable has most of a period to reach the gate's latch.

Timing closure
--------------

Release 1.2 is release 1.1's routed layout with a timing-margin ECO, which raises the two figures that the top level
inherits: setup at SS in functional mode to at least +40 ps and hold at SS and FF in both modes to at least +15 ps.
Release 1.1's RTL and testbench are unchanged, and no command of its layout stages changed, so make rebuilds its
database exactly. The ECO is a script of its own on that database, in ``eco/``. It changes no function and moves no
cell of the start, and it leaves the clock trees and the SRAM clock branches as they are.

===============  ==========================================================================================
stage            what it does
===============  ==========================================================================================
``eco_setup``    times release 1.1's routed layout at SS in functional mode and swaps the cells of every path
                 under the setup aim to the next faster threshold voltage of the same footprint and pins. The
                 classes run in order, each in rounds timed again after every round: LVT logic to SLVT, RVT
                 logic to LVT, then RVT capture flops to LVT. A path gets its slowest cells of the class until
                 their estimated gain (15% of their delay) covers its deficit. Only cells on the data part of a
                 path are taken, never a clock cell.
``eco_hold``     times the swapped layout at FF, where the flops that now launch faster have taken hold margin
                 from the scan-in pins that they drive. Every endpoint under the hold aim gets one RVT delay cell
                 (``HB1xp67``, grown to ``HB2xp67`` to ``HB4xp67`` where one is not enough) on the branch of its
                 own pin, placed on the free site nearest the pin. An endpoint whose setup slack at SS is under
                 200 ps, a port or a macro input gets none. The delay cells are legalized with every start cell
                 locked, after which each cell takes its own placement status back, and the nets whose pins
                 changed are routed again.
``eco_finish``   fills the rows, writes the netlist, and extracts the parasitics with the platform's via
                 resistances, as sign-off extracts them.
===============  ==========================================================================================

The ECO times each step in one corner and one mode, with the constraints of sign-off's modes and those parasitics.
On release 1.1's layout that timing read every endpoint near the setup target 4.5 to 19 ps below sign-off, and near
the hold target up to 3.5 ps above it (run r20). The aims are therefore +42 ps for setup, the target and a guard for
the rerouted nets, and +19 ps for hold, the target, that difference and a guard. The scan chains keep their order,
because each delay cell stands between a flop's ``QN`` and the next flop's ``SI`` only.

In run r21 the ECO swapped 250 cells (248 LVT logic cells to SLVT, one RVT logic cell and one RVT capture flop to
LVT) and added 729 delay cells: 724 on scan-in pins, three on the ring inputs' first registers and two on functional
inputs of the sounding ingest and the gather. Sign-off then read setup +46.9 ps at SS (+20.1 ps before), hold
+40.4 ps at SS and +17.2 ps at FF (+26.6 and +9.5 ps), 1,461 nets rerouted, no start cell moved, and 18.80 mW.

The GDS, the views, the project's final checks and sign-off read the layout of the last metal change
(``eco_capture_finish``, `Metal-only changes`_), while ``eco_spare_finish`` keeps release 1.3's, ``eco_finish`` release
1.2's and ``route`` and ``finish`` release 1.1's. ``make eco_finish`` rebuilds release 1.2's finished layout alone and
``make finish`` release 1.1's, and ``make FINAL_STAGE=eco_finish gds views`` streams release 1.2's layout and writes its
views. The sign-off of each earlier release is that of its own commit (release notes, Rebuilding a release).

Release 1.3 adds the spare cells (`Spare cells`_) to release 1.2's layout before fill, in two stages of their own,
with release 1.2's targets kept. ``eco_finish`` still finishes ``eco_hold``, so release 1.2 rebuilds unchanged.

====================  ======================================================================================
stage                 what it does
====================  ======================================================================================
``eco_spare``         places the groups that ``scripts/spare_plan.py`` planned on the free sites of
                      ``eco_hold``, ties them, clocks the spare flops and routes the tie nets and every leaf that
                      gained a pin, each whole. It then times the layout at FF in functional mode and gives a
                      delay cell, as ``eco_hold`` does, to each endpoint that fell under the hold aim, where its
                      setup slack at SS is at least 200 ps.
``eco_spare_finish``  the finish script of ``eco_finish`` with ``eco_spare`` as its input: fill, netlist and
                      parasitics of release 1.3
====================  ======================================================================================

A spare flop's clock pin adds load to its leaf, and the leaf is routed again whole, so its sinks' clock can arrive a
little later and their hold shrink. A spare flop therefore takes the nearest ``clk_core`` leaf whose sinks all hold at
least 25 ps at FF in both modes in release 1.2's sign-off and which carries no G0 register of an SRAM and no slice
register. Release 1.2's hold step left most registers with a scan-in branch between 19 and 25 ps, so only 5 of the
320 leaves meet 25 ps. A flop with none of them within 15 um takes the nearest leaf at 22 ps, then at 20 ps (32 and
132 leaves), and no leaf takes more than four spare flops. The list of registers under 25 ps comes from run r23
(``eco/spare_hold.tsv``, written by ``make spare-hold-list``).

In run r25 the 96 spare flops went on 43 leaves (12 at the 25 ps floor, 44 at 22 ps, 40 at 20 ps), at most 27.4 um
from a sink of their leaf. Twelve endpoints fell under the hold aim of +19 ps in the stage's own timing, and ten got
a delay cell (``eco_spare_hold_N``, ``HB1xp67_ASAP7_75t_R``); two inputs of the sounding ingest have too little setup
slack for one. Sign-off read setup +46.9 ps at SS, hold +40.4 ps at SS and +17.2 ps at FF in both modes, 778 cells
added (768 spares and the 10 delay cells), none moved or removed, 254 nets rerouted and 18.89 mW.

Metal-only changes
------------------

A metal-only change rewires a finished layout through its spare cells, so that every cell, fill included, keeps its
master and place. ``eco/metal.tcl`` runs as a stage of its own on the stage that ``METAL_BASE`` names, with the patch
that ``METAL_PATCH`` names, and writes the database, DEF, netlist without fill, parasitics and a log ``eco.rpt`` into
its own folder. A patch is plain text with one change a line, and ``#`` starts a comment:

=========================  ==================================================================================
line                       effect
=========================  ==================================================================================
``disconnect INSTANCE``    the gate's data inputs move to the tie net ``spare_gNN_lo0`` of the nearest group and
                           its outputs are left open. A flop keeps its clock, ``SI`` and ``SE``, and its ``QN``
                           where that reaches a scan-in or a scan output, so it stays clocked and on its chain.
``open INSTANCE``          as ``disconnect``, but every input stays on its net, so that a net the gate reads keeps
                           its pins and wiring.
``gate CELL PIN=NET ...``  the nearest free spare of the cell's type takes the named nets, and its other inputs stay
                           tied. A net that does not exist yet must begin with ``spare`` and is created.
=========================  ==================================================================================

A cell's type is its name without the threshold voltage. A cell named with one takes a spare of that voltage where
one is free, and any other where none is. A spare is free while its output is open and no earlier line took it, and
the nearest is the one with the least sum of Manhattan distances from its named pins to the nearest pin of each net.
A metal-only change must leave the masks that it does not need as they were, and M6 to M9 with every via above M5
are held. The router moves neighbouring wiring when it routes on a full database, so the patch is applied in one
session (``eco/metal_patch.tcl``) and routed in another from DEF. Each net that gains or loses a pin keeps the
wiring that still serves its pins and loses the branches to pins it lost. ``scripts/metal_def.py`` then writes a
scratch layout in which every other net, the clocks and supplies included, is special with its shapes as special
wires, which the router leaves as they are. A changed net is split where held wiring joins it, each held via on M5
becomes a port of its part, and the parts are routed on M2 to M5 alone (``eco/metal_route.tcl``). Their wiring is
spliced into the patched layout, which the stage reads back. ``scripts/metal_diff.py`` compares the result with the
base net by net and lists, for each changed net, the layers on which its wiring differs, which are the masks the
change needs.

The stage stops, writing no database, on a line it cannot read, an unknown instance, cell, pin or net, a type with
no free spare left, a changed net with no driver or two, a router violation in the scratch or the spliced layout, a
rerouted net left without wires, any instance that differs from the base in number, master, place or orientation,
and any untouched net or held layer whose wiring differs from the base. The log lists each line with the spare or
tie net it used, the nets created and rerouted, the spares used and left by type, and the layers changed. A stage
of its own (``eco/metal_finish.tcl``) extracts the parasitics as sign-off does and writes the files of the views,
and the layout is then streamed.

The rehearsal (``make rehearsal``, ``eco/patches/rehearsal.eco``) re-implements ``u_sequencer._1999_``, an
``AND2x2`` that drives the ``D`` pin of ``u_sequencer.us_start``, as ``spare_g20_nand2`` and ``spare_g20_inv0`` of
the group it stands inside, and leaves the old gate in place with its inputs tied and its output open. The gate was
chosen for at least 100 ps of setup slack at SS and 30 ps of hold at FF through its pins (380 and 140 ps). Sign-off
judges the result with ``signoff/pucch_rx_rehearsal.toml``: its ``[frozen]`` table keeps the base layers of
release 1.3's finished layout and holds M6 to M9 and V5 to V9, and only the frozen, equivalence and timing checks
run.

Release 1.4's change
~~~~~~~~~~~~~~~~~~~~

Release 1.4 sets report word 0 bit 7 (``n_floor``, `Detector`_) in metal only on release 1.3's finished layout. The
RTL change is a patch (``eco/rtl.patch``) on a copy of the sources (`Verification`_), and the copy is synthesized by
the frozen script and settings. The cone of ``u_detector.det_push_data[7]`` was read in that netlist against
release 1.3's final netlist (``scripts/netlist_cone.py``). In release 1.3 the register's ``D`` comes from an
``AO32x1`` (``u_detector._13356_``) that takes the hold term and word 1's ``z_re[7]``. The resynthesized cone is an
``AO332x1`` with a third term, the ROOM state decode and the floor compare. Both already exist in release 1.3's
netlist, as ``u_detector._05052_`` and ``u_detector._08075_`` (the select of ``entry_n``'s low bits), which
``scripts/netlist_match.py`` found by evaluating both netlists on the same random register values.

``eco/patches/n_floor.eco`` disconnects and ties the ``AO32`` and builds the new ``D`` input from three spares of
group 24, an LVT group 11 um from the old gate: ``spare_g24_aoi22`` gives the inverted old terms,
``spare_g24_nand2`` the inverted new term, and ``spare_g24_oai22``, with its input pairs joined, combines the two,
since the group holds one ``NAND2``. No register, clock or port changes. ``make eco-match`` shows that the patched
netlist agrees with the resynthesized one at every register input on 1,024 random samples and fails without the
patch, and sign-off's equivalence check proves it.

The stage (``eco_n_floor``) routes 10 nets again, 8 of them existing nets that gain or lose a pin and the 2 new
ones, in 11 parts. Their wiring changes on M1 to M5 and V1 to V4, and on no other layer: the branches that led to
the old gate's inputs, which are removed, lie on M1 to M5 themselves, so these nine masks change whatever the new
wiring uses. The M1 changes are via landings inside the cells' pins. The stage's log gives the spares used and left
by type (``AOI22x1``, ``NAND2x1`` and ``OAI22x1`` one each, 47 of each left).

.. figure:: pictures/n_floor.png
   :width: 450

   Release 1.4's change: the 10 rerouted nets and the four changed cells (the three spares and the tied ``AO32``)
   over the cells around them. Drawn by ``make change-picture`` (``build/pucch_rx/eco_n_floor_finish/change.png``)
   on the build folder of run r54.

Release 1.8's change
~~~~~~~~~~~~~~~~~~~~

Release 1.8 takes the core half of the capture handshake, ``u_ue_list.u_cap_req_sync`` and ``cap_ack``, out of the
core reset (`Resets`_), in metal only on every part's finished layout: release 1.4's for the part at 1.0625 GHz
and the spare stage's for the others (``eco/capture.patch``, and a netlist patch of each part,
``eco/patches/capture.eco`` and ``capture_1200.eco``, ``capture_compact.eco`` and ``capture_ram128.eco``). Without the
reset, ``meta`` takes ``cap_req``, ``q`` takes ``meta`` and ``cap_ack`` takes ``q``, since ``cap_ack``'s next state is
``cap_req_sync`` whenever the reset is low. In every part's netlist the reset enters these three ``D`` inputs through
an ``AND2`` and two ``NOR2`` gates, and each new ``D`` is ``cap_req`` or one inversion of a ``QN`` already there.

Each patch opens the three gates, which keep their inputs so that the reset nets keep their pins and wiring, and
builds the new inputs from three spares of the nearest group: its ``AND2x2`` with both inputs on ``cap_req``, and its
two ``INVx2``. Each stage routes 7 nets again (the three ``D`` nets, the three nets that the spares read and the
group's tie net) on M2 to M5, with no router violation, and changes the masks M1 to M5 and V1 to V4. No cell moves
and no register, clock or port changes. ``make eco-match`` shows that each part's patched netlist agrees with the
copy's synthesis at every register input on 1,024 random samples, with three register inputs differing without the
patch, and sign-off's equivalence check proves it.

.. figure:: pictures/capture.png
   :width: 450

   Release 1.8's change in the part at 1.0625 GHz: the 7 rerouted nets, the three spares of group 4 and the three
   opened gates over the cells around them. Drawn by ``make change-picture``
   (``build/pucch_rx/eco_capture_finish/change.png``) on the build folder of run r55.

The part at 1.2 GHz
-------------------

Release 1.5 signs off two parts of the block from one commit. Release 1.4's layout stays the part at 1.0625 GHz. The
part at 1.2 GHz implements release 1.4's RTL (the frozen RTL with ``eco/rtl.patch``, in the base copy) from synthesis
on, with ``clk_core`` at 833 ps in functional mode, and takes release 1.8's change in metal only. It has the same
function, bench, model and cases, and the same die, core, pins, M7 bands and power grid, so that it drops into the same
slot of the top level. Its netlist, clock trees, wiring, spare groups and views are its own. ``make GRADE=1200`` builds
it in ``build/pucch_rx_1200``, and sign-off judges it as ``pucch_rx_1200`` with ``signoff/pucch_rx_1200.toml``.

.. figure:: pictures/routed_1200.png
   :width: 360

   The part at 1.2 GHz after routing and fill (``eco_spare_finish``, the layout of run r34). Drawn by ``make
   GRADE=1200 PICTURE_STAGE=eco_spare_finish PICTURE_FILE=doc/pictures/routed_1200.png picture`` on the build folder
   of run r54.

Of the timing budget, only the functional core period changes. The corners, uncertainty, derates, port delays,
drive and load of the table above hold, so the time left inside the block at each port shrinks by 108 ps. That time
is the period less the port delay and the 28 ps setup uncertainty:

==============================  ===================  ===================
item                            part at 1.0625 GHz   part at 1.2 GHz
==============================  ===================  ===================
``clk_core`` in func mode       941 ps               833 ps
inside, after 375 ps in         538 ps               430 ps
inside, before 470 ps out       443 ps               335 ps
reset and crossing bounds       941 ps               833 ps
both clocks in shift mode       10 ns                10 ns
==============================  ===================  ===================

The inputs at 375 ps are ``smp_`` and ``srs_``, and ``smp_ready`` and ``srs_ready`` leave the same 430 ps as
outputs. The outputs at 470 ps are those of ``rpt_``, and ``rpt_ready`` leaves the same 335 ps as an input. The
reset and crossing bounds are those that equal the core period, from ``rst_core_n`` to the reset-gated ports and
between the clocks.

``constraints/pucch_rx.sdc`` takes the functional core period in ps from ``CORE_PERIOD_PS``, a Tcl variable or else
an environment variable, and uses 941 where neither is set, so the part at 1.0625 GHz and releases 1.1 to 1.4 read
the file as before. Make sets 833 for ``GRADE=1200``, and the part's sign-off passes it to its ``func`` mode alone.
The shift mode runs both clocks at 10 ns in either part.

Closure
~~~~~~~

The gap was counted per unit with ``make late-cones`` on release 1.4's sign-off (run r32):
374 setup endpoints hold less than 108 ps at SS, the difference of the two periods, and so would miss at 833 ps.
They lie in six units, and their fan-in cones hold 14,625 combinational cells. No output port is under the margin
(the lowest holds +184 ps).

==================  =========  ===================  =========  ======  ======  ======
unit                endpoints  worst at 941 ps      cone       RVT     LVT     SLVT
                               (at 833 ps)          cells
==================  =========  ===================  =========  ======  ======  ======
``u_snd_ingest``    30         +46.9 ps (-61.1)     1,222      502     189     531
``g_lane``          176        +49.2 ps (-58.8)     8,719      3,518   2,654   2,547
``u_estimator``     88         +50.4 ps (-57.6)     3,070      1,038   1,130   902
``u_ingest``        12         +53.8 ps (-54.2)     423        243     104     76
``u_rpt_fifo``      64         +73.2 ps (-34.8)     654        625     11      18
``u_detector``      4          +100.3 ps (-7.7)     557        352     99      106
==================  =========  ===================  =========  ======  ======  ======

No unit misses by more than 61 ps, and every cone still holds RVT and LVT cells. The gap is therefore closed by
threshold voltage first, with synthesis and placement at the new period, and by cell sizing last. An RTL change is
kept for a later attempt, with the reason that `Size and outline`_ asks for.

The copy is synthesized by the frozen script against the constraints at 833 ps: 50,720 cells with 10.9% SLVT, against
50,458 and 8.7% at 941 ps. The layout then runs the stages of releases 1.1 to 1.3 with their scripts: the same floorplan
script, on which the macros land on the same places with the bank gap and release 1.0's pins kept, slice placement,
placement, trees and routing with the flow's settings, the timing ECO (``eco_setup``, ``eco_hold``) and the spare stages
(``eco_spare``, ``eco_spare_finish``). Release 1.8's metal change follows on ``eco_spare_finish`` (``eco_capture``,
``eco_capture_finish``), from which the GDS and views are streamed and written. The part's settings stand in
``flow/settings_1200.tcl`` and ``eco/settings_1200.tcl``, read after ``flow/settings.tcl`` and ``eco/settings.tcl``,
whose values hold where they set none:

========================  ===========================  ==============================================================
setting                   part (frozen)                reason
========================  ===========================  ==============================================================
``flow_case``             ``scan_mode`` at 0 (none)    ``scan_mode`` is static: 0 in functional mode, where sign-off
                                                       holds it so, and free only in shift mode at 10 ns. Left free,
                                                       its reset bypass to ``rpt_valid``, ``smp_ready`` and
                                                       ``srs_ready`` was timed against 833 ps, a case of no mode, and
                                                       led every repair by about 100 ps: -149 ps in the flow's
                                                       max-delay group and -53 ps in ``clk_core``'s at global route,
                                                       which stopped the route stage at its -15 ps limit
ECO setup target and aim  20 and 22 ps (40 and 42 ps)  the goal is 0 ps, and the stage timing reads up to 19 ps below
                                                       sign-off near the target (run r20)
``hold_least_setup``      80 ps (200 ps)               the input-fed buffer registers of both ingests
                                                       (``u_ingest.buffer_data`` and ``u_snd_ingest.buffer_data``,
                                                       ``D`` pins) held 11 to 15 ps at FF with 91 to 165 ps of setup
                                                       at SS, so a delay cell goes to an endpoint that keeps 80 ps of
                                                       setup, in ``eco_hold`` and in the spare stage
spare clocks' floor list  ``eco/spare_hold_1200.tsv``  written by ``make spare-hold-list`` from the part's own layout
                          (``eco/spare_hold.tsv``)     before fill (``eco_hold``), timed by ``make eco-timing``,
                                                       because no sign-off run times that layout: 3,549 of 10,148
                                                       registers under 25 ps at FF
========================  ===========================  ==============================================================

``scan_en`` stays free in the flow, so that shift paths still get their hold repair. Port buffering lifts the case
around ``buffer_ports``, which skips a port under case analysis: in a trial without it, sign-off's electrical check
failed ``scan_mode`` for want of a buffer. The spare planner, for both parts, now keeps a group on adjacent rows,
after a trial of the part put group 33 on rows 280 and 282. Release 1.3's plan is unchanged by it.

The trials (run r33) read, in the flow's own timing at SS unless sign-off is named:

======================  ===============================================================================================
trial                   result
======================  ===============================================================================================
frozen flow settings    placed -17.3 ps with ideal clocks and -154.6 ps after the trees, both on ``scan_mode`` to
                        ``rpt_valid``, with the lanes at -48.5, the estimator at -41.8 and the sounding ingest at
                        -47.0 ps. ``clk_core`` read -53.1 ps at global route, and the route stage stopped
``scan_mode`` held      placed +5.2 ps, after the trees +19.1, at global route +6.6, routed +10.2 ps, with no router
                        violation and no overflow
ECO                     38 to 59 cells of the late cones swapped, stage timing +20 to +22 ps, hold repaired with delay
                        cells (875 in ``eco_hold`` in one trial)
sign-off, timing only   setup +25.3 ps at SS, hold +15.8 ps at FF and +40.6 ps at SS
whole sign-off          setup +26.9 ps, hold +17.3 ps at FF and +41.7 ps at SS, 20.733 mW, IR drop 0.97% in the
                        workload, SLVT 10.8%, 57,128 cells. The spare check failed on group 33
======================  ===============================================================================================

The part's sign-off (run r34, from a clean clone) passed, with the part's goals:

===================================  ================================  ================================
figure                               run r34                           goal
===================================  ================================  ================================
``clk_core`` in func mode            0.833 ns                          at most 0.833 ns
setup at SS, func mode               +26.9 ps                          at least 0 ps
hold at SS and FF, both modes        +41.7 ps at SS, +17.3 ps at FF    at least +15 ps
setup at SS, shift mode              +5,373.5 ps
workload power at TT                 20.733 mW                         at most 21.288 mW
static IR drop, workload             0.95% ``VDD``, 0.97% ``VSS``      at most 3%
placed cells, SLVT share             57,128, 10.8%                     SLVT at most 32% (own check)
===================================  ================================  ================================

Its ECO swapped 38 cells (36 LVT logic cells to SLVT in five rounds, 2 RVT logic cells to LVT) and added 953 delay
cells in ``eco_hold``, and the spare stage added 121 more (``eco_spare_hold_N``), 108 of them on the ``D`` pins of
the ingests' ``buffer_data`` registers. Against release 1.4 the part differs in:

=====================================  ======================  ======================
figure                                 part at 1.0625 GHz      part at 1.2 GHz
=====================================  ======================  ======================
synthesized cells                      50,458                  50,720
SLVT share after synthesis             8.7%                    10.9%
starting utilization                   48.1% (8,004.5 um2)     48.6% (8,089.2 um2)
finished layout, core less macros      0.524 (run r32)         0.529 (run r34)
spare groups                           48 (768 cells)          49 (784 cells)
spare flops' ``clk_core`` leaves       43                      38
=====================================  ======================  ======================

Starting utilization is the cells after the scan swap over the core less macros, from the floorplan's outline
report. The floorplan check's density bar is the placement density, 0.62.

The compact part
----------------

The top level is short of area: four instances take 4 x 23,620 um2, and its floorplan asks for about a tenth of that
back. Release 1.6 adds a third part of the block for it, the compact part, with release 1.4's function at 1.0625 GHz
(941 ps) in an outline of its own. Its sources, bench, model, cases, constraints, port budgets, modes and corners are
those of the part at 1.0625 GHz. ``make GRADE=compact`` builds it in ``build/pucch_rx_compact`` and sign-off judges it
as ``pucch_rx_compact`` with ``signoff/pucch_rx_compact.toml``, whose goals are those of the part that it replaces.

Outline
~~~~~~~

The part's outline is its own requirement, from the top level's request, beside the 48% of the other two parts: a
1.6:1 die whose core less macros is 56% standard cells after the scan swap, with the same margin of 2.16 um. It was
fixed at the part's first synthesis, the copy synthesized at 941 ps with the frozen script (50,458 cells, 7,284.8 um2,
8,022.5 um2 after the scan swap). 8,022.5 um2 over 56% and the 5,617.9 um2 of macros need 19,944 um2 of core. Two
grids on the site and row lattice meet 1.6:1 on the die exactly near it: 411 rows of 3,336 sites (55.8%) and 410 rows
of 3,328 sites (56.2%). The first is used, the nearer to 56%.

============================================  ==========================================
figure                                        compact part
============================================  ==========================================
die                                           184.464 x 115.290 um, 21,266.9 um2, 1.6:1
core (2.16 um margin on each side)            180.144 x 110.970 um (3,336 sites, 411 rows)
core less macros, rows                        14,372.7 um2, of which rows 12,802.9 um2
utilization at the floorplan                  55.8% of the core less macros, 62.7% of the rows
area against the other parts                  10.0% less (23,619.6 um2)
bank gaps, lane band                          20.0 um, 26.904 um
west strip, east region                       16.2 um, 73.76 um with the estimate-bank column
reserved M7 bands (die x, um)                 18.384 to 37.896, 52.312 to 74.616, 89.032 to 108.544
reserved M7 width                             61.33 um, against 60.05 + 1.02 = 61.07 um
============================================  ==========================================

The die falls inside the locked window of 21,050 to 21,400 um2, which at 56% admits 7,950 to 8,090 um2 of cells. The
56% rule governs a later synthesis: a netlist outside that range keeps the rule, and the die area goal is then
listed as pending with its figure.

Banks, gaps and regions
~~~~~~~~~~~~~~~~~~~~~~~

The data flow is that of the other parts, so the arrangement is too: six grid banks in two rows of three with the
same orientations (see Floorplan above), each lane's slice registers in front of its bank, the ingest in the west strip and
the estimator, detector, report FIFO, sequencer, UE list and ring in the east region beside the estimate banks. The
rows flush with the core's north and south edges leave a lane band of 26.904 um, 6.2 um less than release 1.4's.

The widths follow the track budget of run r37, made from release 1.4's routed layout before the part's first trial.
With the demand held, the worst gap mouth (M5 at the north mouth of the gap between B0 and B1, which takes the pins
of four banks) stays within release 1.4's worst cut (42.6%) for gaps of 19.15 um or more; the gaps are 20.0 um, at
which it runs at 40.7% (37.8% in release 1.4). The lane band's M6 at the middle column rises from 42.6% to 52.5%
whatever the gaps, since its height is the core's less the macro rows. The east region takes the rest, 73.76 um, in
which the east units' 3,835 um2 fill 60% of the area less the estimate banks and halos (51% in release 1.4).

The M7 bands total a third of the core width plus 16 tracks, over the three bank columns and widened by 2.78 um into
each side of a gap, so each gap keeps 14.4 um of M7 for the block. The power grid, taps, halos and keep-outs are those
of the other parts. The part's settings stand complete in ``flow/settings_compact.tcl``, which the floorplan check
reads alone.

The cells fill about 63% of the rows at the start and 68% finished, against 53% and 57% in release 1.4. The
placement density is 0.73, release 1.4's five points over its finished figure, and the floorplan check holds the
cells over the rows to it (0.62 over the core less macros in the other parts).

.. figure:: pictures/floorplan_compact.png
   :width: 360

   The compact part's floorplan with its power grid (``pdn``). Drawn by ``make GRADE=compact PICTURE_STAGE=pdn
   PICTURE_FILE=doc/pictures/floorplan_compact.png picture`` on the build folder of run r54.

.. figure:: pictures/routed_compact.png
   :width: 360

   The compact part after routing and fill (``eco_spare_finish``, the layout of run r53). Drawn by ``make
   GRADE=compact PICTURE_STAGE=eco_spare_finish PICTURE_FILE=doc/pictures/routed_compact.png picture`` on the build
   folder of run r54.

Pins
~~~~

Each of the 257 pins keeps the edge, layer, size and order along its edge of release 1.0. ``flow/pins_respace.tcl``
maps each coordinate piecewise linearly between the macro edges along that edge in release 1.0's floorplan and in this
one, then puts it on the pin grid (pitch 0.048 um, offset 0.012 um) at least two tracks from its neighbour. A pin in
a gap stays in that gap, and the report pins stay in the lane band (45.852 to 62.172 um on the east edge). ``clk_core``
stands at x = 90.060 um, 2.2 um from the middle of the south edge. The floorplan check compares the order with
``flow/pins_1.0.tcl`` and sign-off's frozen check with release 1.4's layout.

Implementation
~~~~~~~~~~~~~~

The part runs the stages of the part at 1.2 GHz from its synthesis: floorplan, scan swap, slice placement, grid,
placement, chains, trees, routing, the ECO of release 1.2 with the goal of +40 ps (aims +42 ps setup, +19 ps hold, in
``eco/settings_compact.tcl``), the spare stages of release 1.3, finished at ``eco_spare_finish``, release 1.8's metal
change and the GDS. The flow leaves ``scan_mode`` free, as the part at 1.0625 GHz does. The spare planner's window
search reaches 14 um in this part (10 um in the others), since at 10 um the west strip had no free window near its
south-west corner; the rules are unchanged: 46 groups (736 cells, 1.31% of the cells), every logic cell within 18.98 um
of a group. The spare clocks' floor list, ``eco/spare_hold_compact.tsv``, comes from the part's own layout before fill
(run r38).

Sign-off
~~~~~~~~

The part's first whole sign-off (run r39, ``make GRADE=compact part-signoff`` with ``--record`` on the working build)
passed with 30 checks and the part's goals:

===================================  ================================  ================================
figure                               run r39                           goal
===================================  ================================  ================================
die area                             21,266.9 um2                      21,050 to 21,400 um2 (locked)
setup at SS, func mode               +47.4 ps                          at least +40 ps
hold at SS and FF, both modes        +39.0 ps at SS, +17.75 ps at FF   at least +15 ps
setup at SS, shift mode              +5,395.3 ps
workload power at TT                 18.334 mW (0 to 19,520.1 ns)      at most 19.3 mW
static IR drop, workload             1.86% ``VDD``, 1.73% ``VSS``      at most 3%
placed cells, SLVT share             56,260                            SLVT at most 32% (own check)
cells over the rows, finished        67.9%                             at most 0.73
===================================  ================================  ================================

Against release 1.4 the part draws 0.56 mW less in the workload (357.9 nJ in the window against 368.7 nJ), with
4.6% less signal wire (319,682 um against 335,248 um). Its static drop was 1.86% on ``VDD`` against 0.81%, worst at
the clock tap of B1's gate at (74.25, 79.11) um, inside the middle M7 band.

The cause lay in the M5 mesh's place against the rows (run r43). The clock root and all eight SRAM clock taps stood on
the first sites of the rows that begin east of B1's halo, where the M5 stripe to their west lies over the halo and
carries no rail stack, so their current ran 4.0 um along the M1 and M2 rails to the first stack; 8.2 of the 14.3 mV
at the worst pin was lost there. The upper grid is release 1.4's. Release 1.7 moves the compact part's M5 mesh 29
tracks east (offset 1.692 um in place of 0.3 um), which puts both supplies' stacks at that row end, and rebuilds the
part from its grid stage on. Its sign-off again (run r47) gave 0.99% ``VDD`` and 1.07% ``VSS`` in the workload, 1.23%
and 1.32% at the condition, setup +58.0 ps at SS, hold +17.1 ps at FF and 18.440 mW; the router's final global-route
report then has one gcell edge on M6 over its adjusted capacity by one track, with no violation after detailed
routing. This is the one change to release 1.6's parts.

The replay of its global route (run r50) put that edge over B4, where seven nets of the sounding ingest cross the
macro on M6 in a gcell with 9 free tracks that the layer adjustment counts as 6. The unit lay in a strip about 12 um
tall along the south core edge on both sides of B4, so its own nets and write bus crossed the macro six or seven to a
row. Release 1.7.1 caps global placement at 40% in that strip on both sides of B4 (``place_blockages``, taken off
before legalisation), which lifts the unit in the gaps (run r52). The router's final report then has no gcell edge
over capacity, and the part's sign-off again (run r53) gave setup +65.6 ps at SS, hold +17.8 ps at FF, 18.571 mW,
1.06% ``VDD`` and 1.10% ``VSS`` in the workload and 1.29% and 1.36% at the condition. The new tree moved the SRAM
clock taps into rows that span the lane band, 0.4 to 2.5 um of rail from their first stack.

The part with 128-word memories
-------------------------------

The next SoC is built with the kit's newer set of single-port macros, which has no 256x64 macro. Release 1.7 adds a
fourth part of the block for it, the part with 128-word memories, with release 1.4's function at 1.0625 GHz (941 ps)
built only from ``fakeram7_128x64`` (16.72 x 21.6 um, 128 words of 64 bits) in release 1.4's footprint, so that the top
level places and wires it as it does the part at 1.0625 GHz. Its bench, model, cases, constraints, port budgets,
modes and corners are those of the part at 1.0625 GHz. ``make GRADE=ram128`` builds it in ``build/pucch_rx_ram128``,
and sign-off judges it as ``pucch_rx_ram128`` with ``signoff/pucch_rx_ram128.toml``.

Memories
~~~~~~~~

Each of the eight 256x64 memories is built from two ``fakeram7_128x64`` halves split at address bit 7, 16 macros in
all. For a grid bank the halves are the two symbol halves (``h = s mod 2``, each using 108 of its 128 words at six
lanes), for ``u_est_bank`` the D and X words, and for ``u_snd_bank`` the two prior halves. Splitting each memory by
antenna into ``fakeram7_256x32`` pairs was set aside, because both macros of a pair would be clocked on every access
and each bank's pins would open into two gaps.

The change is confined to the memory wrapper ``rtl/ram128/sram_256x64.sv``, which the part's file list takes in place
of ``rtl/sram_256x64.sv``. It keeps the ports of today's wrapper and one access a cycle:

===============  ==================================================================================================
signal           function
===============  ==================================================================================================
``access0/1``    ``ce`` AND address bit 7 low (``u_ram0``) or high (``u_ram1``): the enable of that half's clock gate
                 and the half's ``ce_in``
``u_gate0/1``    each half's own clock gate, the kit's ICG with ``test_en`` on its test pin
``rd_sel_q``     address bit 7 of the last access, loaded on the common clock when ``ce`` is 1
``rdata``        ``rd_out`` of ``u_ram1`` when ``rd_sel_q`` is 1, else of ``u_ram0``
===============  ==================================================================================================

A half is therefore clocked, and sees ``ce_in``, only in the cycles that access it. The macro registers its read data
at the access edge, and ``rd_sel_q`` is loaded at the same edge, so in the next cycle ``rdata`` carries the word of
that access whichever half it came from, as today's wrapper does. A half that is not accessed holds its last read
word, which the multiplexer does not select. The gather's arbitration, the pipeline and every cycle at the ports are
those of release 1.4, and ``doc/interface.rst`` is unchanged. Each memory adds one scan flop, ``rd_sel_q``, to the
chains.

In scan (``test_en`` at 1) each half's gate passes every edge of ``clk``, while its ``ce_in`` stays the half's
access. A half that is not accessed at such an edge takes it without ``ce_in``, and its read data becomes unknown.
After a scan edge with no access both halves are unknown, so ``rdata`` stays unknown until the next access, as in
today's wrapper, whose macro takes the same edge. A scan edge that accesses one half leaves the other half unknown,
which the multiplexer does not select. The wrapper bench compares the two wrappers bit for bit, unknown bits
included, in those cycles.

The kit's Verilog for ``fakeram7_128x64`` is a port stub. The project's model ``tb/fakeram7_128x64.sv`` has the form
of its ``fakeram_256x64`` model (a write replaces the word, and the read data goes unknown at an edge without
``ce_in``), and it is the macro's ``model`` in the part's configuration and in the project's checks.

Footprint and floorplan
~~~~~~~~~~~~~~~~~~~~~~~

Die, core, pins and M7 bands are release 1.4's (194.400 x 121.500 um with the 2.16 um margin, release 1.0's pins,
bands at die x 18.384 to 38.724, 53.308 to 77.268 and 91.852 to 112.192 um), and sign-off's frozen check holds the
pins, their order and the outline against release 1.4's layout, as for the part at 1.2 GHz. That check reads its
start with this part's macro views, so it starts from release 1.4's finished layout without its eight
``fakeram_256x64`` instances (``make footprint``). The floorplan is written in ``flow/floorplan.tcl`` with the part's
settings complete in ``flow/settings_ram128.tcl``, which the floorplan check reads alone.

Each memory's two halves are stacked in its column, so the three bank columns, the two gaps of 21.78 um, the west
strip and the estimate-bank column flush with the east edge keep release 1.4's places, and the bands stay over the
columns. ``u_ram0`` stands next to the lane band in release 1.4's orientation, with its read pins (the lower 9.12 um
of its west edge) nearest the band. ``u_ram1`` stands at the core edge, mirrored across the shared edge, so that the
two halves' control pins meet there and its read pins lie at the core edge. The halves keep 0.072 um between them:
abutted, the mirrored half's pins fall half a track off the M4 grid, and at 0.024 um the two M4 obstructions break
the wide-metal spacing of 0.072 um. A channel between the halves would hold no row with a tap and would come off the
lane band. The lane band is 30.600 um, against 33.144 um in release 1.4.

The decisions come from a track budget of release 1.4's routed layout made before the first trial (run r42), with the
mesh, via stacks and bands taken out. Each bank's pins now come from 43.2 um of its gap's edge, 1.93 times the pins
per um. The lane band at the middle column rises from 42.6% to 46.4% on M6, and gap 0-1 beside the outer half from
29.1% to 40.4% on M3. The worst mouth stays at 38.2% (37.8% in release 1.4) with the read multiplexer at the mouth and
would reach 48.8% with it in the lane band. The multiplexer therefore stands at the mouth, in the gap, where the
placer puts 98 to 104 of each grid bank's 104 read sinks. The G0 registers are left where the placer puts them,
since their nets are shared by both halves and cross the mouth once.

======================================  ==========================================
figure                                  part with 128-word memories
======================================  ==========================================
cells after the scan swap, macros       8,102.3 um2, 5,778.4 um2 (16 x 361.2 um2)
utilization at the floorplan            49.1% of the core less macros, 54.3% of the rows
placement density, floorplan check bar  0.64 of the rows, 0.47 to 0.57 of the core less macros
lane band                               30.600 um
reserved M7 width                       64.64 um, against 63.36 + 1.02 = 64.38 um
======================================  ==========================================

The power grid is release 1.4's (rails, M5 and M6 mesh, M7 straps outside the bands, M8 and M9 straps, M9 supply
pins), with the M4 supply stripes of all 16 halves reached from the M5 mesh. The clock root and the SRAM clock taps
stand mid-row in the lane band, as in release 1.4, so the row-end drop of the compact part (run r43) does not arise at
them, and the grid keeps release 1.4's M5 offset.

.. figure:: pictures/floorplan_ram128.png
   :width: 360

   The floorplan of the part with 128-word memories with its power grid (``pdn``), each memory's two halves stacked
   in its column. Drawn by ``make GRADE=ram128 PICTURE_STAGE=pdn PICTURE_FILE=doc/pictures/floorplan_ram128.png
   picture`` on the build folder of run r54.

.. figure:: pictures/routed_ram128.png
   :width: 360

   The part with 128-word memories after routing and fill (``eco_spare_finish``, the layout of run r46). Drawn by
   ``make GRADE=ram128 PICTURE_STAGE=eco_spare_finish PICTURE_FILE=doc/pictures/routed_ram128.png picture`` on the
   build folder of run r54.

Clocks
~~~~~~

Every half has its own early tap of the clock tree, its own gate and its own pin buffer, and is clocked 44.3 to
64.2 ps ahead of its bank's G0 registers at SS and at least 31.4 ps ahead at FF, with no hold buffer at any macro
input (``make GRADE=ram128 clock-report``). The two sounding halves, whose branch runs about 80 um from the root to
the estimate-bank column, take a BUFx12f tap for that lead at FF. ``rd_sel_q`` is clocked from leaves of the
ungated tree, as the G0 registers are.

Implementation and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part runs the compact part's stages from its synthesis (the copy with the new wrapper at 941 ps, 51,276 cells) with
its own settings, ECO aims (``eco/settings_ram128.tcl``) and spare clocks' floor list (``eco/spare_hold_ram128.tsv``),
finished at ``eco_spare_finish`` before release 1.8's metal change. The first trial (run r44), with both halves alike
and abutted, routed with two violations at the shared edges; the second (run r45) mirrored the outer half and is the one
signed off. Its first sign-off (run r46) gave:

===================================  ================================  ================================
figure                               run r46                           goal
===================================  ================================  ================================
setup at SS, func mode               +42.6 ps                          at least +40 ps
hold at SS and FF, both modes        +40.8 ps at SS, +17.5 ps at FF    at least +15 ps
setup at SS, shift mode              +5,269.9 ps
workload power at TT                 20.201 mW (0 to 19,520.1 ns)      at most 20.3 mW
static IR drop, workload             0.87% ``VDD``, 0.76% ``VSS``      at most 3%
static IR drop at the condition      1.30% ``VDD``, 1.28% ``VSS``      at most 3%
placed cells, SLVT share             57,460, 13.4%                     SLVT at most 32% (own check)
spares                               48 groups, 768 cells, 18.85 um    release 1.3's rules
===================================  ================================  ================================

The router's final global-route report for this layout has one gcell edge over its adjusted capacity, by one track,
on M6 over B3's outer half. Detailed routing finished with no violation.

Power of the halves
~~~~~~~~~~~~~~~~~~~

The kit's model charges a 128x64 macro the leakage (128.9 uW) and the energy per access of a 256x64 one. Each access
clocks one half, so the eight added macros add about 1.03 mW of leakage and nothing per access. The power goal is
release 1.6's 19.3 mW plus that leakage, 20.3 mW at TT over release 1.4's window. A compiler's 128-word macro would
draw less per access, and figures that rest on the SRAMs' typical-only views are estimates.

Each memory's power is the sum of its halves (run r46, ``make GRADE=ram128 power-groups``):

=================  ==========  ==========  ==========  ===========  ==============
memory             ``u_ram0``  ``u_ram1``  sum         release 1.4  share at the condition
=================  ==========  ==========  ==========  ===========  ==============
B0                 0.621 mW    0.573 mW    1.194 mW    1.068 mW     1.2 mW
B1                 0.606 mW    0.560 mW    1.166 mW    1.038 mW     1.2 mW
B2                 0.606 mW    0.559 mW    1.166 mW    1.046 mW     1.2 mW
B3                 0.547 mW    0.505 mW    1.052 mW    0.926 mW     1.2 mW
B4                 0.562 mW    0.519 mW    1.081 mW    0.947 mW     1.2 mW
B5                 0.577 mW    0.533 mW    1.109 mW    0.979 mW     1.2 mW
estimate           0.326 mW    0.270 mW    0.596 mW    0.467 mW     0.5 mW
sounding           0.129 mW    0.163 mW    0.292 mW    0.163 mW     0.5 mW
=================  ==========  ==========  ==========  ===========  ==============

``u_est_bank`` exceeds its 0.5 mW share by 0.096 mW in the workload. A run of accesses can put a memory's whole draw
on either half, so each half must carry its memory's whole share. Sign-off adds macro power per cell, and all 16
halves are one cell, so the part's IR run at the condition (``signoff/pucch_rx_ram128_ir.toml``) charges every half
its workload power and 1.2 mW more (19.2 mW added), which covers the grid banks' 1.2 mW and the estimate banks' 0.5 mW
on either half.

Verification of the part
~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench runs unchanged on the part's RTL and netlists. Its own benches add to those of the other parts:

=====================  ============================================================================================
bench                  what it shows
=====================  ============================================================================================
``sram_wrapper_tb``    the new wrapper and today's, renamed ``sram_256x64_ref`` by make in the build folder, give
                       the same read data in every cycle after a read, on random reads, writes and idle cycles to
                       both halves, back to back across the halves, and in phases with ``test_en`` raised in random
                       cycles the same four-state read data after an idle scan edge (four seeds, ``make
                       GRADE=ram128 check-wrapper``)
``sram_clock_tb``      with ``tb/sram_clock_fakeram7_128x64.sv``: each of the 16 halves takes a clock edge exactly
                       where its own ``ce_in`` (or ``scan_en``) is 1
``sram_pins_tb``       in every write, the half not written sees the same write pins with ``ce_in`` at 0
=====================  ============================================================================================

Five faults are planted on the new wrapper. A read select taken one cycle late fails every run of the main bench
and every seed of the wrapper bench. The outer half of B3 gated one cycle early fails every run of the main bench.
The outer halves' gates held open are seen only by the 16-macro SRAM clock bench, and so is the lower half of B4
alone held open, which that bench names as the only macro in its violations. A lower half's gate that ignores
``test_en`` fails every seed of the wrapper bench after an idle scan edge. ``sram_pins_tb`` catches the one mutant
that the other benches left (bank 1's outer half with ``wd_in`` bit 34 stuck at 0).

Global route
~~~~~~~~~~~~

The router's final global-route report of the part's layout has one gcell edge on M6 over its adjusted capacity, by
one track, over B3's outer half at its west edge (runs r45, r46, r48). A replay of the route stage's global route
from the tree stage (``make route-trace``, run r49) shows six wires in a gcell with 9 whole tracks, of which the layer
adjustment leaves 6 and a VSS strap reaching 0.081 um into the gcell one more. The wires are the sounding ingest's
write bus and own nets, from cells that the placer packs into the far half of gap 1-2, and over a macro M6 is the one
free horizontal layer, so every M6 row of the bundle stands at its adjusted capacity. The repair's incremental route
leaves no gcell over capacity, and detailed routing finishes with no violation. The third attempt (run r51) capped
global placement at 40% where those cells cluster. The unit moved west instead of up the gap, its bus then crossed
two columns, and the first route marked five edges, so the attempt was not finished. The edge stays missed after
three attempts (r44, r45, r51) with release 1.7's figure, one edge by one track.


Power
=====

Static IR drop is at most 3% of the supply on each rail, at a condition in which each grid bank draws 1.2 mW and
each estimate bank 0.5 mW, 8.2 mW for the eight.

The grid stage of every part stops on a supply fault, so that CI's flow fails on it. Every POWER and GROUND pin of
every cell and macro, placed or not, the 16 halves' M4 pins included, must be on ``VDD`` or ``VSS``, and the router's
power grid check must find each supply net in one piece from its M9 pins with every placed instance (macros, taps and
the placed slice registers) on it. ``make check-grid-fault`` runs the stage again with the M4-M5 vias over one macro
taken out and with that macro's ``VDD`` pin off its net, and requires the stage to stop naming the macro. The check
changes nothing in the database. Cells that are still unplaced at the grid stage are checked by their pins only;
their rails are judged by sign-off's grid check on the finished layout.

The SRAM's Liberty charges about 1.345 pJ at each edge of its clock pin, accessed or not, about 2.86 mW at
1.0625 GHz, so the SRAM clocks are gated by access (`SRAM clocks`_). In the workload at TT a grid bank then draws
0.93 to 1.07 mW, ``u_est_bank`` 0.47 mW and ``u_snd_bank`` 0.16 mW, 6.6 mW for the eight against 24.0 mW ungated, and
the block 18.8 mW (run r18). These are the power check's figures for each instance, which count the clock pin,
every input pin's energy and leakage.

The workload now draws less from the SRAMs than the IR condition, so its drop does not bound the drop there. The
drop at the condition comes from a sign-off run of its own (``make ir-condition``) in which every SRAM is charged
1.2 mW on top of its workload power, which gives each memory at least the condition's figure: 1.00% on ``VDD`` and
0.93% on ``VSS`` (run r18), against 0.81% and 0.75% in the workload. No other macro power is added, and the SRAM
figures are estimates, because the memories have typical views only.

SLVT cells are at most 32% of all cells, with LVT as the base. The ECO of release 1.2 takes the share from 11.7% to
12.0% and the workload power from 18.77 to 18.80 mW (run r21).

The power of the part at 1.2 GHz is judged over the locked workload run as the part runs it. The frozen bench with the
frozen cases ends at 17,697.085 ns at ``+period_ns=0.833``, against 19,520.104 ns at 0.941 ns (release 1.4's window).
Both ends were read from the simulator's end of run and from a wrapper printing ``$realtime`` at the final event, and
the two agree. In the locked run the last report word arrives at 15,964.4 ns, the capture at 16,633.2 ns and the
status compare at 17,363.2 ns, and 400 idle core cycles follow. The copy's workload run lasts 22,728.4 ns at 833 ps.
It equals the locked run up to 17,363.2 ns and shifts the appended case's list into the ring from 17,373.2 ns, so the
window's last 333.9 ns hold part of that shift where the locked run idles. The update at 20,043.2 ns, the 4 muted
symbols and the 4 report words that follow lie outside the window.

The budget keeps the energy of release 1.4's budget, 19.3 mW over its window:
19.3 mW x 19,520.104 / 17,697.085 = 19.3 x 1.10301 = 21.288 mW. Scaling by the clocks instead, 19.3 x 941/833 =
21.80 mW, would be loose, because about 3.5 us of the run is paced by the ring clock and does not shrink. ``signoff/pucch_rx_1200.toml`` holds ``power_mw`` to at
most 21.288 with ``[power] to_ns = 17697.085``. Run r34 reads 20.733 mW, 366.9 nJ in the window against 368.7 nJ for
release 1.4 (run r31).

Each SRAM's power at 833 ps is the power check's figure for its instance, the ``total_w`` column of
``build/pucch_rx_1200/signoff/power/instances.tsv`` of run r34, beside release 1.4's (run r31):

=========  ==========================  ==========  ==========  ======================
bank       instance                    941 ps      833 ps      share at the condition
=========  ==========================  ==========  ==========  ======================
B0         ``u_bank[0].u_sram.u_ram``  1.068 mW    1.163 mW    1.2 mW
B1         ``u_bank[1].u_sram.u_ram``  1.038 mW    1.131 mW    1.2 mW
B2         ``u_bank[2].u_sram.u_ram``  1.046 mW    1.140 mW    1.2 mW
B3         ``u_bank[3].u_sram.u_ram``  0.926 mW    1.011 mW    1.2 mW
B4         ``u_bank[4].u_sram.u_ram``  0.947 mW    1.032 mW    1.2 mW
B5         ``u_bank[5].u_sram.u_ram``  0.979 mW    1.066 mW    1.2 mW
estimate   ``u_est_bank.u_ram``        0.467 mW    0.502 mW    0.5 mW
sounding   ``u_snd_bank.u_ram``        0.163 mW    0.167 mW    0.5 mW
all eight                              6.634 mW    7.211 mW    8.2 mW
=========  ==========================  ==========  ==========  ======================

The estimate bank goes over its 0.5 mW share at 833 ps, while every grid bank stays under 1.2 mW. The IR run at the
condition of the part (``signoff/pucch_rx_1200_ir.toml``, ``make GRADE=1200 part-ir``) charges every SRAM 1.2 mW
more than its workload power, as for the part at 1.0625 GHz, so each bank draws at least its share there and the
figure covers both shares. In the workload the part's drop is 0.95% on ``VDD`` and 0.97% on ``VSS`` (run r34).

Verification
============

The model generates the testbench's cases into ``tests/cases/``. The testbench is self-checking and compares every
report word and every status word with the model. Its runs:

===========================  ============================================================================================
run                          what it shows
===========================  ============================================================================================
directed                     every interlace, both code lengths, priors on and off, one report per occasion
backpressure                 random ``valid`` and ``ready`` on ``smp_``, ``srs_`` and ``rpt_``
full_list                    eight UEs and a probe on every used interlace, a UE on an interlace without a probe
decisions                    noise-only band at two noise levels, a silent UE with a strong prior, a clearly received UE
                             on a noise band, an all-zero symbol, samples below the rounding step
shared_shift                 two UEs on one interlace, sequence and cyclic shift that differ only in cover code, one silent
srs_timing                   an SRS update completing during its UE's occasion, a first occasion without SRS, a list
                             rewrite with a pending prior and with an update in progress, repeated updates of one entry
ring_update                  a list update in mid-traffic
reset_core, reset_ring       each reset alone in mid-traffic, at its minimum length, in each cycle of a transfer between
                             the clocks, with the FIFO full and ``rpt_ready`` low, and a port access in the first cycle
                             after the reset ends. One core reset is applied with ``scan_mode`` = 1, through the bypass
reset_both                   both resets together at minimum length, from a random start state
workload                     sustained traffic at 941 ps with 13 UE-symbols a symbol, printing
                             ``FIGURE ue_symbol_cycles N`` and giving the activity for power
===========================  ============================================================================================

A second testbench, ``lane_clock_tb``, runs the same bench in the directed, full_list, decisions, shared_shift,
reset_core and workload runs and watches the six lane clock gates through their gate cells, counting the rising edges
of each ``GCLK``. It reads no internal net, so it also runs on sign-off's mutated netlists. Outside the core reset
(while ``rst_core_n`` is low and for three cycles after) and away from ``scan_en`` = 1, it requires that:

- lanes 1 to 3 clock in exactly the cycles in which lane 0 clocks, and no lane clocks in a cycle that the lane below it
  skips;
- a gate that opens opens every lane's gate in the same cycle;
- a lane's clock runs at least 34 edges at a time for lanes 0 to 3 and at least 28 for lanes 4 and 5;
- where lane 0's clock stops, lane 5's stopped exactly six cycles earlier and lane 4's either then or with lane 0;
- lane 0's clock stops at least once in each run.

It cannot see the interlace of a UE-symbol, so it accepts either ending for lane 4 at every stop, and it cannot see the
start pulse, so the bound of 34 edges after the last start is not checked. The gate's opening under reset and under
``scan_en`` is not checked by it either.

A third testbench, ``sram_clock_tb``, runs the same bench in the directed, full_list, reset_core, reset_both and
workload runs, and watches the eight SRAM clocks through a probe bound into each ``fakeram_256x64``, which it names by
its instance path, so it also runs on flat netlists. It samples ``ce_in`` and ``scan_en`` at each falling edge of
``clk_core`` and counts the rising edges of the macro's clock in the cycle that follows. It requires that:

- each of the eight macros carries exactly one probe;
- the macro's clock rises exactly once in a cycle in which ``ce_in`` or ``scan_en`` is 1, and in no other cycle,
  during a core reset as well as outside it;
- the clock never passes through an unknown value where its enable is known, and ``ce_in`` is known outside a core
  reset (while ``rst_core_n`` is low and for three cycles after).

The main bench never raises ``scan_en``, so ``sram_clock_tb`` holds it at 1 for the first rising edge of the start-up
reset, which the reset then clears. The scan rule is therefore judged on one edge a run, and scan capture is not
checked. The bench passes the main bench's verdict on, which it rebuilds from that bench's state since it cannot
read its pass line. It shows that each edge comes with its enable, not that the access is the right one, and it
checks no timing. ``make check-sram-clock`` runs it on the RTL and on the final netlist, and
``make check-sram-clock-fault`` plants three faults in copies of the RTL (``tests/faults/``): a gate held open, a gate
enabled from the D input of its enable register, one cycle early, and a gate bypassed. The bench fails on each. On
the early gate the macro takes no edge in the last cycle of each run of accesses, and every run of the main bench
fails on it as well.

A fourth testbench, ``capture_reset_tb``, drives the ports alone and places a core reset around a capture in three
runs of six scenarios: in ``in_reset`` the reset falls two ring cycles or three core cycles ahead of the capture edge
E0, in ``before_ack`` at the first core edge after E0 and a few cycles later, and in ``after_ack`` one to ten core
cycles after E1. The reset lasts from the minimum of 4 core cycles to 30 ring cycles. Before each scenario the bench
measures the status word by an undisturbed capture before the reset and another after it, made to differ through
dropped words and a counted symbol. With ``sr`` holding a random pattern it shifts nothing at E1 to E8 and shifts a
random list in from E9 while the reset ends. It requires that ``sr[265:64]`` comes out as it was, that ``sr[63:0]``
is its old value or one of the two status words, and that the list reads back whole. ``make check-capture`` runs it
with ``capture_hold_check`` bound into the design, which requires ``u_ue_list.status_hold`` to stand still from the
core's acknowledge to the ring's load, and ``make check-capture-fault`` requires the bench to fail release 1.4's RTL
in ``in_reset`` and ``before_ack`` and the checker to fail it in ``after_ack``. A torn status word needs wire delays
to appear at the ports, so the zero-delay runs show that fault only through the checker, on the RTL.

The sign-off mutant draw has two mutants in ``rtl/lane.sv`` that only hold a lane clock on: ``end_pipe[4]`` stuck at
1 in lane 4 and ``lane_y_end`` stuck at 1 in the busy term of lane 5. Every lane register that moves while idle is
cleared or refilled before it reaches the L4 result, so the main bench cannot see them, and ``lane_clock_tb``
catches both. Sign-off counts that second bench in every run but a release, where the main bench alone binds, so a
release run lists both as survivors. One more mutant, ``capture[2]`` stuck at 1 in ``rtl/detector.sv``, changes no
output: it loads the occupancy flag at an earlier step too, but a detected entry always reaches the occupancy step,
which overwrites the flag before the report word is built, and the flag is reported as 0 for every other status.
Sign-off proves it equivalent in some runs, sets it aside by rule in others and lists it as a survivor in the rest
(release notes, Open items, Every part).

Assertions in the RTL check that bank address to lane input register is at most five cycles and that each
accumulator clears on the first subcarrier of a PRB with no bubble. The project's own scripts check the scan shift
through every chain, control outputs known after reset in a four-state simulation, the floorplan and scan targets,
the SLVT share, the free M7 width and the slice registers, and, from release 1.3 on, the spare groups against the
spare stage's plan and release 1.2's layout (``scripts/spare_check.py``).

The patched sources
-------------------

Releases 1.4 and 1.8 are metal-only changes of a frozen design, so the RTL, testbench, model and cases of release 1.3
stay as they are and release 1.3 still rebuilds. The changes are five patches in ``eco/``, which ``make eco-copy``
applies, with no fuzz, to a copy in ``build/pucch_rx/eco_copy``:

===================  ==========================================================================================
patch                change
===================  ==========================================================================================
``rtl.patch``        the detector loads ``n_floor`` into report word 0 bit 7 (release 1.4)
``capture.patch``    the capture handshake's core half takes no core reset (release 1.8)
``model.patch``      the model sets the bit, and its tests cover both floors' edges, every status and bits 15:12
``cases.patch``      the decisions run ends with eight floor-edge decisions (``Nocc`` equal to the floor and one
                     under it, for both cover lengths and both interlace widths), and each run whose decisions never
                     took the floor ends with a muted occasion that takes it
``tb.patch``         the bench reads the copy's cases in place of ``tests/cases``
===================  ==========================================================================================

The copy's cases are then generated from the patched model, and ``scripts/eco_design.py`` writes the copy's design file,
which sign-off reads. The patched bench names its cases from the project's root, so the copy always stands in the
default build folder. The added cases come after each run's locked part. ``make check-cases``
(``scripts/compare_cases.py``) shows that the locked stimulus is a prefix of the copy's and that the locked reports come
out the same but for bit 7 of report word 0, that the bit equals the floor compare, and that every run has reports with
the bit both 1 and 0. It fails on a copied word with another bit changed and on a run whose bit is never set. The bench,
the gate-level runs, coverage, mutants, both extra benches and the project's simulation checks run on the copy, and
sign-off's power window ends where the locked workload run ended (19,520.1 ns), so that the power figure covers the
workload of the earlier releases. Two planted faults remake the copy: the SRAM gate enabled one cycle early
(``tests/faults/sram_gate_early.patch`` on the frozen RTL) and the floor compare taken at equality
(``tests/faults/n_floor_equal.patch`` on ``eco/rtl.patch``), which only the floor-edge cases catch. The parts at 1.2
GHz, compact and with 128-word memories are laid out from release 1.4's RTL, the frozen RTL with ``rtl.patch`` alone in
a copy of its own (``make base-copy``, ``build/pucch_rx/base_copy``), before release 1.8's metal change.

The part at 1.2 GHz runs the same copy, bench, model and cases. The copy's design file for the part,
``design_1200.json``, gives ``clk_core`` 0.833 ns, so sign-off adds ``+period_ns=0.833`` to every bench run, both
extra benches, the gate simulation and the power run, and the project's bench checks and ``make power-groups`` take
the part's period from make. All 12 bench runs pass at 0.833 ns (run r34). ``RING_RATIO`` in the copy's
``model/gen_cases.py`` only feeds the printed cycle estimate, never the stimulus or the expected reports, so no run
depends on the ratio of the two clocks. On every landing, CI builds the part's flow through global placement to detailed
placement with the floorplan, density and slice checks, proves that netlist against the copy's RTL, runs the early
sign-off of its placement and runs the part's ``--only design,bench``.

Appendix
========

Phasor table
------------

``C[d]`` and ``S[d]`` are ``127 cos`` and ``127 sin`` of ``15 * d`` degrees, with magnitudes 0, 33, 64, 90, 110, 123 and
127 (half-up rounding of the first quadrant) and the quadrant's signs.

====  =====  =====  ====  =====  =====  ====  =====  =====  ====  =====  =====
d     C      S      d     C      S      d     C      S      d     C      S
====  =====  =====  ====  =====  =====  ====  =====  =====  ====  =====  =====
0     127    0      6     0      127    12    -127   0      18    0      -127
1     123    33     7     -33    123    13    -123   -33    19    33     -123
2     110    64     8     -64    110    14    -110   -64    20    64     -110
3     90     90     9     -90    90     15    -90    -90    21    90     -90
4     64     110    10    -110   64     16    -64    -110   22    110    -64
5     33     123    11    -123   33     17    -33    -123   23    123    -33
====  =====  =====  ====  =====  =====  ====  =====  =====  ====  =====  =====

Base sequences
--------------

``phi(u, k)`` for sequences of length 12, from 3GPP TS 38.211, Table 5.2.2.2-2. Each row is ``k`` = 0 to 11.

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
u     0     1     2     3     4     5     6     7     8     9     10    11
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
0     -3    1     -3    -3    -3    3     -3    -1    1     1     1     -3
1     -3    3     1     -3    1     3     -1    -1    1     3     3     3
2     -3    3     3     1     -3    3     -1    1     3     -3    3     -3
3     -3    -3    -1    3     3     3     -3    3     -3    1     -1    -3
4     -3    -1    -1    1     3     1     1     -1    1     -1    -3    1
5     -3    -3    3     1     -3    -3    -3    -1    3     -1    1     3
6     1     -1    3     -1    -1    -1    -3    -1    1     1     1     -3
7     -1    -3    3     -1    -3    -3    -3    -1    1     -1    1     -3
8     -3    -1    3     1     -3    -1    -3    3     1     3     3     1
9     -3    -1    -1    -3    -3    -1    -3    3     1     3     -1    -3
10    -3    3     -3    3     3     -3    -1    -1    3     3     1     -3
11    -3    -1    -3    -1    -1    -3    3     3     -1    -1    1     -3
12    -3    -1    3     -3    -3    -1    -3    1     -1    -3    3     3
13    -3    1     -1    -1    3     3     -3    -1    -1    -3    -1    -3
14    1     3     -3    1     3     3     3     1     -1    1     -1    3
15    -3    1     3     -1    -1    -3    -3    -1    -1    3     1     -3
16    -1    -1    -1    -1    1     -3    -1    3     3     -1    -3    1
17    -1    1     1     -1    1     3     3     -1    -1    -3    1     -3
18    -3    1     3     3     -1    -1    -3    3     3     -3    3     -3
19    -3    -3    3     -3    -1    3     3     3     -1    -3    1     -3
20    3     1     3     1     3     -3    -1    1     3     1     -1    -3
21    -3    3     1     3     -3    1     1     1     1     3     -3    3
22    -3    3     3     3     -1    -3    -3    -1    -3    1     3     -3
23    3     -1    -3    3     -3    -1    3     3     3     -3    -1    -3
24    -3    -1    1     -3    1     3     3     3     -1    -3    3     3
25    -3    3     1     -1    3     3     -3    1     -1    1     -1    1
26    -1    1     3     -3    1     -1    1     -1    -1    -3    1     -1
27    -3    -3    3     3     3     -3    -1    1     -3    3     1     -3
28    1     -1    3     1     1     -1    -1    -1    1     3     -3    1
29    -3    3     -3    3     -3    -3    3     -1    -1    1     3     -3
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The model and the design both take the table from this section, so an error in it would not show in any test of this
project. Its 30 rows were compared, outside this repository, with Table 5.2.2.2-2 of 3GPP TS 38.211, section 5.2.2.2,
as reproduced in three published open-source implementations, and every row agrees.

