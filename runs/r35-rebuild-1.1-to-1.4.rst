=================================================
r35: releases 1.1 to 1.4 rebuilt with release 1.5
=================================================

Release 1.5 changed files that every earlier stage reads: the constraints (the core period from ``CORE_PERIOD_PS``,
941 ps by default), ``flow/settings.tcl`` (the part's settings hook, the flow's case list, the views' library name),
the floorplan, tree and detailed-placement scripts (the flow's cases), ``eco/settings.tcl``, ``eco/hold.tcl`` and
``eco/spare.tcl`` (the least setup of a delay cell as a setting), ``eco/spare_settings.tcl`` (each part's floor
list) and ``scripts/spare_plan.py`` (groups on adjacent rows). Their stamps changed, so make ran every stage again.

In the clean clone of r34 (``5c88a18``), ``make GRADE=1200 part-signoff`` built release 1.4's layout through
``eco_n_floor_finish`` for the footprint comparison, and ``make finish eco_finish`` then built the finished layouts of
releases 1.1 and 1.2. The references are the DEFs of release 1.4's release run r32 (``cfaa66c``), in whose clone the
same ``make finish eco_finish`` built the two stages that the release itself does not.

==================  ==============  ======
stage               release         DEF
==================  ==============  ======
floorplan           1.0 on          equal
scan_swap                           equal
slice_place                         equal
pdn                                 equal
global_place                        equal
scan_stitch                         equal
detail_place                        equal
cts                                 equal
route                               equal
finish              1.1             equal
eco_setup                           equal
eco_hold                            equal
eco_finish          1.2             equal
eco_spare                           equal
eco_spare_finish    1.3             equal
eco_n_floor                         equal
eco_n_floor_finish  1.4             equal
==================  ==============  ======

All 17 DEFs compared equal byte for byte (``cmp``). The working build gave the same after each shared change in
between (r33). The GDS was not compared, since r32's clone streamed release 1.4's layout in its release run and
r34's clone did not stream it.
