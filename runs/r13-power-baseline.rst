==============================================
r13: power of release 1.0 by group, before 1.1
==============================================

Commit ``4595a01`` (the sources of release 1.0, with run records added) was cloned into an empty folder with the
locked files beside it, and ``make signoff`` built it to GDS and ran the whole sign-off. It took 12.5 minutes and gave
SIGNOFF PASS with 29 checks and the figures of r10 (record 16 of 16, 36.33 mW, setup +56.9 ps, hold +9.3 ps at FF).
``make power-groups`` then read the power check's instance table and the workload's activity, at TT in the
``workload`` run (19,520 ns of traffic at 941 ps).

.. code-block:: text

   group                              mW
   clock                           2.857
   sequential                      5.892
   combinational                   3.605
   macro                          23.978
   total                          36.333
   of which leakage                1.123

   SRAM                        total mW  internal switching   leakage ce_in duty  clk edges
   u_bank[0].u_sram.u_ram         2.999     2.859     0.011     0.129      32.5%     100.0%
   u_bank[1].u_sram.u_ram         2.998     2.859     0.010     0.129      31.5%     100.0%
   u_bank[2].u_sram.u_ram         3.008     2.859     0.020     0.129      31.5%     100.0%
   u_bank[3].u_sram.u_ram         3.000     2.859     0.012     0.129      27.5%     100.0%
   u_bank[4].u_sram.u_ram         2.990     2.859     0.002     0.129      28.5%     100.0%
   u_bank[5].u_sram.u_ram         2.993     2.859     0.006     0.129      29.5%     100.0%
   u_est_bank.u_ram               3.002     2.863     0.010     0.129      11.5%     100.0%
   u_snd_bank.u_ram               2.988     2.859     0.000     0.129       1.2%     100.0%

   unit                       registers   reg mW  logic mW  gates mW
   g_lane                          2736    1.615     1.725     0.007
   clock tree                         0    0.000     2.848     0.000
   u_gather                        1093    1.493     0.216     0.000
   u_ingest                         500    0.787     0.262     0.000
   repair and port buffers            0    0.000     0.906     0.000
   u_estimator                     1133    0.547     0.309     0.000
   u_snd_ingest                     399    0.507     0.010     0.000
   u_ue_list                        337    0.432     0.000     0.000
   u_sequencer                      248    0.309     0.004     0.000
   u_detector                      2070    0.147     0.015     0.000

The groups are those of the power check (OpenSTA's clock network, registers, logic and macros, each with its own
leakage). The unit table adds each instance's power by the unit its name gives, with the clock buffers and the SRAM
branch buffers under "clock tree".

Each SRAM draws 2.99 to 3.01 mW whatever its traffic, because the macro's Liberty charges about 1.345 pJ at both
edges of its clock pin and the pin runs in every cycle (``clk edges`` 100%). The enable ``ce_in`` is high in 27.5 to
32.5% of cycles on the grid banks, 11.5% on ``u_est_bank`` and 1.2% on ``u_snd_bank``. Gating each macro clock by its
enable leaves about 1.0, 0.46 and 0.16 mW for the three kinds (clock pin and leakage), about 6.6 mW for the eight
against 24.0 mW, so the block would fall to about 19 mW.

After the SRAMs, the largest groups are the lanes (3.3 mW, already gated by their own clock gates), the clock tree
(2.8 mW) and the registers of the gather (1.5 mW), the ingest (0.8 mW), the sounding ingest (0.5 mW) and the UE list
(0.4 mW), which run on the free clock.
