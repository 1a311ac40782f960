=====================================================================
r20: release 1.1's layout in the ECO's own timing, beside sign-off's
=====================================================================

Before the timing-margin ECO chose its aims, release 1.1's finished layout was timed as the ECO times a layout and
compared with sign-off's timing of the same layout, endpoint by endpoint (review case 33). The layout is the one make
rebuilds from commit ``31f8609``: every stage from the floorplan to the finish was rebuilt with the changed list of
stages with clock trees, and each DEF equals r19's but for its date line. ``make eco-timing TIMING_STAGE=finish``
extracted it with the platform's via resistances and timed it in four sessions of one mode and one corner each, with
the constraints of sign-off's modes (``constraints/func.sdc`` and ``shift.sdc``). ``make eco-compare`` set each table
beside the timing folder of r19's sign-off run.

.. code-block:: text

   func_slow   setup     12.39 ps  hold   26.77 ps
   func_fast   setup    236.99 ps  hold    9.78 ps
   shift_slow  setup   5506.05 ps  hold   26.77 ps
   shift_fast  setup   5742.68 ps  hold    9.78 ps

==================  ==========  ========  =========  ===========================================================
check, mode         own worst   sign-off  endpoints  own minus sign-off, endpoints near the target
==================  ==========  ========  =========  ===========================================================
setup, func, SS     +12.39 ps   +20.06    20,933     -19.04 to -4.45 ps, mean -9.33 (166 under 50 ps in either)
hold, func, FF      +9.78 ps    +9.45     20,927     -9.35 to +3.46 ps, mean +0.37 (1,095 under 20 ps in either)
hold, shift, FF     +9.78 ps    +9.45     20,927     -9.35 to +3.46 ps, mean +0.37 (1,095 under 20 ps in either)
hold, func, SS      +26.77 ps   +26.60    20,927     -0.23 to +1.37 ps, mean +0.41 (20 under 30 ps in either)
==================  ==========  ========  =========  ===========================================================

Both timings cover the same endpoints. Near the setup target the ECO's timing reads every endpoint 4.5 to 19 ps lower
than sign-off, so an aim at the target in that timing is met with room in sign-off. Near the hold target it reads up
to 3.5 ps higher, so the hold aim must lie that far above the target. The flow's own report of the finished layout,
with both corners in one session, reads the same +12.39 ps setup and +9.78 ps hold, so the via resistances, which the
ECO's extraction adds, do not explain the difference. It comes from the delay calculation of the two timers.

.. code-block:: text

     own ps sign-off ps difference  endpoint
      13.80       20.06      -6.26  g_lane[1].u_lane.product[18]$_DFF_P_/D
      12.89       22.86      -9.97  u_ingest.square[45]$_DFF_P_/D
      17.03       24.07      -7.04  g_lane[2].u_lane.product[99]$_DFF_P_/D
      12.39       24.87     -12.48  g_lane[2].u_lane.product[118]$_DFF_P_/D
       9.78        9.45      +0.33  g_lane[1].u_lane.product[66]$_DFF_P_/SI      (hold, FF)
      10.67       10.03      +0.64  u_gather.bank_addr[24]$_DFF_P_/SI           (hold, FF)

The ECO therefore aims at +42 ps setup (the target and a guard for the nets that the delay cells reroute) and +19 ps
hold (the target, the 3.5 ps difference and a guard). In the ECO's timing 730 endpoints lie under +19 ps at FF, 724 of
them scan-in pins, and the others are the ring inputs ``ring_si`` (``u_ring.sr[265]``, +12.93 ps), ``ring_update``
(``u_ring.upd_req``, +13.42 ps) and ``ring_capture`` (``u_ring.cap_req``, +15.93 ps) and three functional inputs of
the sounding ingest and the gather between +18.0 and +18.9 ps. At SS 130 endpoints lie under +42 ps.

Not run: sign-off itself, whose figures here are r19's. The comparison holds for this layout; run r21 repeats it on
the ECO's.
