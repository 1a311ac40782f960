================================================
r34: first whole sign-off of the part at 1.2 GHz
================================================

A clean clone of ``5c88a18`` with the lock beside it ran ``make GRADE=1200 part-signoff SIGNOFF_ARGS=--record``
(17 minutes): the copy, the part's synthesis at 833 ps and its layout to GDS, release 1.4's layout for the footprint
comparison, the project's checks on the part's finished layout, and sign-off, which wrote the part's rows of
``runs/signoff.csv``. ``make GRADE=1200 part-ir``, ``views`` and ``power-groups RUN=r34`` followed in the same clone.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 109 s
   PASS  slack        42 of 42 items passed, 135 s
   PASS  power        4 of 4 items passed, 452 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 52 s
   SIGNOFF PASS pucch_rx_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

Record is not applicable in a run that writes it. The frozen check found the pins, the pin order and the outline of
release 1.4's layout unchanged.

Figures
=======

=====================================  ==============================  ==============================
figure                                 part at 1.2 GHz (r34)           part at 1.0625 GHz (r31)
=====================================  ==============================  ==============================
``clk_core``, functional mode          833 ps                          941 ps
setup at SS, functional mode           +26.9 ps                        +46.9 ps
setup at TT and FF                     +123.3 ps, +170.0 ps            
hold at SS and FF, both modes          +41.7 ps, +17.3 ps              +40.4 ps, +17.2 ps
shift mode setup at SS                 +5.37 ns                        +5.52 ns
clock latency at SS, skew              245.2 ps, 12.4 ps               
port skew                              4.8 ps                          5.8 ps
power at TT over the window            20.733 mW (0 to 17,697.1 ns)    18.890 mW (0 to 19,520.1 ns)
energy in the window                   366.9 nJ                        368.7 nJ
clock, registers, logic, SRAMs         3.04, 6.57, 3.92, 7.21 mW       2.75, 5.94, 3.57, 6.63 mW
leakage                                1.12 mW                         1.12 mW
static drop, workload                  0.95% VDD, 0.97% VSS            0.81% VDD, 0.75% VSS
static drop at the condition           1.03% VDD, 1.05% VSS            1.00% VDD, 0.93% VSS
placed cells, cell area                57,128, 8,701.6 um2             56,470, 8,624.4 um2
SLVT share (project check)             10.8%                           12.5%
mutants, control (extra benches in)    30 of 30, 20 of 20              
DRC markers, router violations, LVS    0, 0, pass                      0, 0, pass
=====================================  ==============================  ==============================

The worst setup endpoint of each class at SS, against release 1.4's at 941 ps (r32, which repeated r31):

================  =======================================  =========  =======================================  =========
class             part at 1.2 GHz                          slack      release 1.4                              slack
================  =======================================  =========  =======================================  =========
lanes             ``g_lane[3].u_lane.product[138]``        +26.9 ps   ``g_lane[2].u_lane.product[99]``         +49.2 ps
estimator         ``u_estimator.s3_product[24]``           +28.9 ps   ``u_estimator.s3_product[125]``          +50.4 ps
sample ingest     ``u_ingest.square[68]``                  +29.0 ps   ``u_ingest.square[91]``                  +53.8 ps
report FIFO       ``u_rpt_fifo.rpt_data[36]``              +29.5 ps   ``u_rpt_fifo.rpt_data[55]``              +73.2 ps
sounding ingest   ``u_snd_ingest.snd_wr_data[13]``         +33.5 ps   ``u_snd_ingest.snd_wr_data[13]``         +46.9 ps
detector          ``u_detector.multiplicand[49]``          +35.6 ps   ``u_detector.multiplicand[3]``           +100.3 ps
ports             ``rpt_valid``                            +132.1 ps  ``srs_ready``                            +184.0 ps
================  =======================================  =========  =======================================  =========

Every class that release 1.4's timing put 7.7 to 61.1 ps short at 833 ps now holds +26.9 ps or more, so no class is
left for sizing or an RTL change. The classes all end on registers' ``D`` pins (``_DFF_P_`` and ``_DFFE_PP_`` in the
names above).

Each SRAM's power in the window (``make power-groups``, the power check's figures for each instance):

============================  ========  ========  ==========
SRAM                          total mW  leakage   clk edges
============================  ========  ========  ==========
``u_bank[0].u_sram.u_ram``    1.163     0.129     31.7%
``u_bank[1].u_sram.u_ram``    1.131     0.129     30.7%
``u_bank[2].u_sram.u_ram``    1.140     0.129     30.7%
``u_bank[3].u_sram.u_ram``    1.011     0.129     26.9%
``u_bank[4].u_sram.u_ram``    1.032     0.129     27.8%
``u_bank[5].u_sram.u_ram``    1.066     0.129     28.8%
``u_est_bank.u_ram``          0.502     0.129     11.2%
``u_snd_bank.u_ram``          0.167     0.129     1.2%
============================  ========  ========  ==========

The estimate bank draws 0.502 mW, over its 0.5 mW share of the specification's IR condition, and every grid bank
stays under 1.2 mW. The IR run at the condition (``signoff/pucch_rx_1200_ir.toml``) charges every SRAM 1.2 mW more
than its workload power and read 1.03% on VDD and 1.05% on VSS, the worst at the clock tap buffers beside
``u_bank[2]`` and ``u_bank[0]``.

The project's checks
====================

.. code-block:: text

   PASS: 0 failures
   slice registers 600, moved 0
   PASS: SLVT 10.8% of 57128 cells, the limit is 32%
   hold buffers at SRAM inputs, by name: 0
   XCHECK PASS
   SCAN PASS
   SPARES PASS 49 whole groups (LVT 27, SLVT 22), 784 cells, 1.37% of the placed cells, widest 7.99 um, farthest logic cell 18.79 um, 59775 start cells kept

The floorplan check found release 1.0's 257 pins in place and the finished cells filling 0.529 of the core less
macros. The SRAM clock check passed its five runs on the RTL and on the final netlist at 833 ps. Each SRAM clock leads
its G0 registers by 52.2 to 63.8 ps at SS and at least 32.6 ps at FF (``u_est_bank``), and 98 spare flops sit on 38
``clk_core`` leaves. The spare and scan checks failed on their planted faults.

The views read back: the abstract with 257 pins and no M7 obstruction over a band, the timing models of the library
``pucch_rx_1200`` at SS, TT and FF with ``clk_core``'s minimum period 812.9, 590.6 and 479.6 ps, and the hand-off
constraints without ``CORE_PERIOD_PS`` in the session:

.. code-block:: text

   hand-off func SS: 257 ports, clk_core 833 ps, worst setup slack 20.1 ps, worst hold slack 42.4 ps
   hand-off func FF: 257 ports, clk_core 833 ps, worst setup slack 174.4 ps, worst hold slack 18.0 ps
   hand-off shift SS: 257 ports, clk_core 10000 ps, worst setup slack 5369.1 ps, worst hold slack 42.4 ps
   hand-off shift FF: 257 ports, clk_core 10000 ps, worst setup slack 5676.3 ps, worst hold slack 18.0 ps

The hand-off sessions read 6.8 ps less setup than sign-off at SS, as release 1.4's read 5.1 ps less.

Not checked here
================

The release bars were not applied (r36 applies them). The views were written at ``5c88a18``, whose functional
hand-off file of this part already sets ``CORE_PERIOD_PS 833``. ``7180308`` then wrote the period into the part at
1.0625 GHz's file as well, which changes nothing of this part's views.
