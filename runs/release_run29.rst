Run 29: release run of release 1.2, from a clean checkout of commit a880232
==========================================================================

Run 29 is the release run of release 1.2 at commit ``a880232``, which
builds the patched sources and their synthesis in ``make signoff``, the
fault that failed release run 27 (``runs/release_run27.rst``). It is a clean
checkout in ``/work`` with its build folder an empty folder outside the
checkout, running ``make place``, ``make global-route``, ``make
detail-route``, the 1.1 ECO (``build/backend/6_3_eco.odb``, named by its file,
since ``make eco`` also names the change's own target), ``make final``,
``make gds``, ``make views``, the change (``make eco-final eco-gds
eco-views``) and ``make signoff RELEASE=1``, one after the other and nothing
else in that checkout, at the flow's thread counts (six for placement,
eight for the back end and the change's route).

The run began at 17:33:26, in the fourth hour of a session, after run 27's
sign-off had failed, so it spans two sessions on the same checkout and
build folder: detailed routing and, if time allows, the 1.1 ECO's func
round in the first, and the rest in the second. Its placement and global
routing ran beside run 28 (``make signoff RELEASE=1`` of ``a880232`` on run
27's build folder, ``runs/signoff_run28.rst``); its detailed routing was
held until run 28 had ended. The stages read the same files as run 27's,
whose databases equal run 25's, so each database is compared with those.

Part 1, 2026-12-27
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - place (synthesis to detailed placement; beside run 28's sign-off)
     - 15 min 21 s
     - 2.1 GB
   * - global-route (clock trees, repair, global routing; beside run 28's sign-off)
     - 10 min 42 s
     - 2.8 GB
   * - detail-route (17:59:29 to 18:43:05; the test command ran beside it from 17:59 to 18:20)
     - 43 min 36 s
     - 33.8 GB
   * - 1.1 ECO, func round (``build/backend/6_3_eco_func.odb``, 18:43:19 to 19:44:35)
     - 61 min 7 s
     - 34.3 GB

Every database of part 1 equals release runs 25 and 27 byte for byte
(SHA-256, first 12 digits):

.. code-block:: text

   flow/barwing_xtp/1_synth.v               9a96284c49d8... equal
   flow/barwing_xtp/2_scan.v                cee8b4ee7f56... equal
   flow/barwing_xtp/4_4_detail_place.odb    95d8a0be52bb... equal
   backend/5_1_cts.odb                      2762151e78ea... equal
   backend/5_2_repair.odb                   023a6d4d7750... equal
   backend/6_1_global_route.odb             42a3fa45f668... equal
   backend/6_2_detail_route.odb             adf4e908865f... equal
   backend/6_3_eco_func.odb                 03aad59b542e... equal

The func round's report equals run 25's first 30 lines: repaired to +25.1
ps at SS, stopped on DRT-1231, routed every net again from the guides,
-1.7 ps at SS after, so the closing rounds follow. The report was copied
as the round ended, and part 2 checks that ``reports/eco.txt`` still equals
that copy before the closing rounds, which start from it.

Part 1 ended at 19:44:35 with no stage going. Part 2 ran the 1.1 ECO
target on the same checkout and build folder: its content stamps held
every stage up to the func round, so it started with the closing rounds,
then the shift round, final, gds, views, the change and ``make signoff
RELEASE=1``.

Part 2, 2026-12-27
------------------

The run went on at 20:06:48, at the start of the next session, in the same
checkout (still ``a880232`` with no local change) and build folder. The
script checked that ``reports/eco.txt`` still equalled the copy taken as
the func round ended, and ran the stages one after the other, nothing else
on the machine:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - 1.1 ECO: both closing rounds from the func round's database and the shift round (20:06:48 to 22:22:44; first closing round to 21:12:11, second to 22:18:35, shift round 4 min 9 s)
     - 2 h 15 min 56 s
     - 34.8 GB
   * - final
     - 2 min 32 s
     - 2.9 GB
   * - gds
     - 17 s
     - 1.2 GB
   * - views
     - 4 min 54 s
     - 2.8 GB
   * - the change: ``make eco-final eco-gds eco-views`` (22:30:27 to 22:44:42)
     - 14 min 15 s
     - 21.8 GB
   * - ``make signoff RELEASE=1`` (from 22:44:42)
     - 23 min 38 s (to 23:08:20)
     - 15.3 GB

Every database and view equals runs 25 and 26 (SHA-256, first 12 digits;
the 1.1 files against run 25, the change's against run 26):

.. code-block:: text

   backend/6_3_eco_close1.odb               3309d1b59eec... equal
   backend/6_3_eco_close2.odb               5a346124b7ed... equal
   backend/6_3_eco_close.odb                5a346124b7ed... equal
   backend/6_3_eco.odb                      5a346124b7ed... equal
   backend/6_final.odb                      f67964d82d02... equal
   backend/6_final.v                        72f0fe779fe6... equal
   backend/views/barwing_xtp.lef            be8d5d29f984... equal
   backend/views/barwing_xtp_FF.lib         7899ce45b45d... equal
   backend/views/barwing_xtp_SS.lib         3c10fff5d0e4... equal
   backend/views/barwing_xtp_TT.lib         d60c4ba79ba1... equal
   backend/views/barwing_xtp_func.sdc       83babad7bae2... equal
   backend/views/barwing_xtp_shift.sdc      55dfa3dae0a9... equal
   eco/synth/1_synth.v                      80b9f31d2975... equal
   eco/6_1_edit.odb                         4f23558b1c4d... equal
   eco/6_5_fill.odb                         29e39dc82e85... equal
   eco/6_final.odb                          29e39dc82e85... equal
   eco/6_final.v                            152d1a8a33ce... equal
   eco/6_final.def                          304adf082e32... equal
   eco/reports/patch_table.txt              9bc8c4b68644... equal
   eco/reports/patch_nets.txt               8fe340efc14f... equal
   eco/views/barwing_xtp.lef                ad72ee5d4014... equal
   eco/views/barwing_xtp_FF.lib             9b10c64e6ff7... equal
   eco/views/barwing_xtp_SS.lib             d5b13e4d9d5c... equal
   eco/views/barwing_xtp_TT.lib             bedf62760115... equal
   eco/views/barwing_xtp_func.sdc           2fe4ffa23bbd... equal
   eco/views/barwing_xtp_shift.sdc          12412eb03058... equal

``make signoff RELEASE=1`` began by applying the patches to a copy of the
sources (``eco-sources``, 22:44:43) and synthesizing it (``eco-synth``,
``eco/synth/1_synth.v`` written at 22:46:18, equal to run 26's), the two
targets that run 27's sign-off rule had left out, and then started the
sign-off run beside the project checks. The whole ECO report (``reports/eco.txt``) equals
run 25's line for line: each closing round stopped on DRT-1231 and was
routed again from the guides, the first read +10.6 ps of setup at SS and
+7.5 ps of hold at FF, the second +15.4 ps and +8.1 ps, and the shift
round had nothing to repair. The two GDS files and the change's SPEF
differ from the earlier runs' in their dates alone (the SPEF's ``*DATE``
line; the date fields of the GDS library and structure records, 209
records each, read record by record with those fields cleared by a
scratch comparison that is not part of the flow); 1.1's SPEF differs in
its ``*DATE`` line alone.

Sign-off
--------

``make signoff RELEASE=1`` ran ``signoff run signoff/barwing_xtp_eco.toml -j
8 --release`` beside the project checks:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 80 s
   PASS  crossings    13 of 13 items passed, 103 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  placement    4 of 4 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 215 s
   PASS  frozen       17 of 17 items passed, 238 s
   PASS  parasitics   3 of 3 items passed, 323 s
   PASS  electrical   13 of 13 items passed, 324 s
   PASS  slack        42 of 42 items passed, 325 s
   PASS  corners      11 of 11 items passed, 325 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  grid         7 of 7 items passed, 496 s
   PASS  power        6 of 6 items passed, 608 s
   PASS  constrained  19 of 19 items passed, 622 s
   PASS  clocks       28 of 28 items passed, 622 s
   PASS  exceptions   3 of 3 items passed, 622 s
   PASS  sdc          25 of 25 items passed, 622 s
   PASS  gatesim      22 of 22 items passed, 687 s
   PASS  macros       11 of 11 items passed, 810 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  rtl          6 of 6 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  routing      5 of 5 items passed, 1108 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       17 of 17 items passed, 196 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_samples_per_cycle=12 bench_cycles=22603 synth_cells=82336 die_area_um2=54730 core_area_um2=52672 cell_area_um2=12547 wire_length_um=5.5295e+05 power_mw=104.52 period_ns=1 setup_slack_ns=0.015202 hold_slack_ns=0.008004 timed_endpoints=56025 exceptions=10 excepted_endpoints=4022 max_delays_ns=1 cells_power_mw=30.422
   SIGNOFF PASS barwing_xtp-mask: 32 passed; not applicable: antenna, levels

The figures equal run 28's and the ``--record`` of candidate run 26
(``record`` compared them with ``runs/signoff.csv``): setup +15.2 ps at SS,
hold +8.0 ps at FF, 104.52 mW at TT, cells' power 30.42 mW, cell area
12,547 um2. ``frozen`` held 1.1's database with V4 and above unchanged,
and ``goals`` its 13 goals (1.1's and the change's: no cell added,
removed, moved or resized, at most 88 nets rerouted).

The nine project checks of ``make signoff`` passed:

.. code-block:: text

   PASS check
   PASS backend-checks
   PASS scan-shift
   PASS reset-x
   PASS eco-assertions
   PASS eco-paths
   PASS eco-layers
   PASS eco-ndr
   PASS signoff
   9 passed, 0 failed

``eco-ndr`` read the same nearest patch shape as run 26 and 28
(``_017097_`` 298 nm from ``clknet_0_core_clk_registers`` on M1, rule 36 nm).

Release 1.2 is commit ``a880232``, tagged ``release-1.2``. The run's stage
times add up to 5 h 12 min (2 h 11 min in part 1, 3 h 2 min in part 2),
from 17:33:26 to 23:08:20 with 22 minutes between the sessions; detailed
routing and the 1.1 ECO held about 35 GB, so the run had the machine to
itself from detailed routing on, but for the test command beside detailed
routing in part 1.
