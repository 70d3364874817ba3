Run 27: release run of release 1.2, from a clean checkout of commit 16ee6b8
==========================================================================

Run 27 is the release run of release 1.2: a clean checkout of commit
``16ee6b8`` in ``/work``, with its build folder an empty folder outside the
checkout, running the stages of release 1.1 (``make place``, ``make
global-route``, ``make detail-route``, the 1.1 ECO ``build/backend/6_3_eco.odb``,
``make final``, ``make gds``, ``make views``), then the change
(``make eco-final eco-gds eco-views``) and ``make signoff RELEASE=1``, one
after the other and nothing else in that checkout, at the flow's thread
counts (six for placement, eight for the back end and the change's route).
The 1.1 ECO stage is named by its file, since ``make eco`` also names the
change's own target.

The run spans two sessions on the same checkout and build folder. It
rebuilt release 1.1 and the change equal to runs 25 and 26 byte for byte,
and then failed: its sign-off found neither the patched sources nor their
synthesis in the build folder, since ``make signoff`` of ``16ee6b8`` did
not build them (Part 2). Commit ``16ee6b8`` is therefore not released;
the fix is commit ``a880232``, whose release run is run 29.

Part 1, 2026-12-27
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - place (synthesis to detailed placement)
     - 22 min 25 s
     - 2.1 GB
   * - global-route (clock trees, repair, global routing)
     - 14 min 37 s
     - 2.8 GB
   * - detail-route
     - 59 min 44 s
     - 33.9 GB
   * - 1.1 ECO, func round (from 10:25:26 to 11:54:08)
     - 88 min 42 s
     -
   * - 1.1 ECO, first closing round (from 11:54:08 to 13:38:21)
     - 104 min 13 s
     -

Each stage took about 1.3 times as long as in run 25 on the same thread
counts (place 17 min 30 s, global route 10 min 59 s, detailed route 44 min
51 s, func round 65 min, first closing round 86 min); the whole 1.1 rebuild would have ended after the
session's landing time, so the run was stopped at a stage boundary, as
below.

Every database of part 1 equals release run 25's byte for byte (SHA-256,
first 12 digits):

.. code-block:: text

   flow/barwing_xtp/1_synth.v               9a96284c49d8... equal
   flow/barwing_xtp/2_scan.v                cee8b4ee7f56... equal
   flow/barwing_xtp/4_4_detail_place.odb    95d8a0be52bb... equal
   backend/5_1_cts.odb                      2762151e78ea... equal
   backend/5_2_repair.odb                   023a6d4d7750... equal
   backend/6_1_global_route.odb             42a3fa45f668... equal
   backend/6_2_detail_route.odb             adf4e908865f... equal
   backend/6_3_eco_func.odb                 03aad59b542e... equal
   backend/6_3_eco_close1.odb               3309d1b59eec... equal

The func round's report equals run 25's first 30 lines: repaired to +25.1
ps at SS, stopped on DRT-1231, routed every net again from the guides
(-1.7 ps at SS after). The first closing round's lines equal run 25's as
well: repaired to +18.4 ps, stopped on DRT-1231, routed again, +10.6 ps of
setup at SS and +7.5 ps of hold at FF after, so a second closing round
follows, as in run 25. The peak memory of the two rounds is not recorded,
since the stop ended the timing wrapper with the stage.

Stop
----

The whole 1.1 rebuild, about 7 h at part 1's pace, could not end before the
session's landing time, so the run was stopped where its state is plain:
when the second closing round began, at 13:38:22, its first phase was
ended by hand at 13:38:50, so the wrapper started no later stage. The
first attempt to stop it, at the end of the func round, had not matched the
closing recipe's command line and let the first closing round run.

The closing rounds are one recipe, which starts from the func round's
database and its report, ``reports/eco.txt``; the first closing round
rewrote that report with its own figures. Part 2 therefore:

- runs the 1.1 ECO target again on the same checkout and build folder; its
  content stamps hold every stage up to the func round, so it starts with
  the closing rounds, which run again from ``6_3_eco_func.odb`` (the first
  closing round of part 1 is redone, not reused);
- puts ``reports/eco.txt`` back as the func round left it, from a copy kept
  as that round ended (equal to run 25's first 30 lines and to the first 30
  lines of ``reports/eco_rounds.txt``, which the recipe copied from it), so
  that the ECO report of the release reads as one pass;
- then runs final, gds, views, the change and ``make signoff RELEASE=1``.

Part 2, 2026-12-27
------------------

The run went on at 14:39:26 in the same checkout and build folder. The
func round's report was put back from its copy (equal to the first 30
lines of ``reports/eco_rounds.txt``), and the stages ran one after the
other:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - 1.1 ECO, both closing rounds again from the func round's database, and the shift round (14:39:26 to 17:08:13; first closing round to 15:53, second to 17:04)
     - 2 h 28 min 47 s
     - 34.6 GB
   * - final
     - 2 min 35 s
     - 2.9 GB
   * - gds
     - 17 s
     - 1.2 GB
   * - views
     - 4 min 53 s
     - 2.8 GB
   * - the change: ``make eco-final eco-gds eco-views``
     - 14 min 25 s
     - 21.7 GB
   * - ``make signoff RELEASE=1`` (from 17:30:23; stopped at 17:32:55)
     - 2 min 32 s
     -

The host ran faster than in part 1: the first closing round took about 74
minutes against 104 minutes in part 1 and 86 minutes in run 25.

Every database and view equals runs 25 and 26 (SHA-256, first 12 digits;
the 1.1 files against run 25, the change's against run 26):

.. code-block:: text

   backend/6_3_eco_close1.odb               3309d1b59eec... equal (again)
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

The whole ECO report (``reports/eco.txt``) equals run 25's line for line:
the second closing round stopped on DRT-1231, was routed again and read
+15.4 ps of setup at SS, and the shift round had nothing to repair. The
two GDS files (``backend/6_final.gds``, ``eco/6_final.gds``) and the
change's SPEF differ from the earlier runs' in their dates alone: the SPEF
in its ``*DATE`` line, and the GDS files in the date fields of their
library and structure records (209 records each); read record by record
with those fields cleared (a scratch comparison, not part of the flow),
each GDS equals the earlier one.

Sign-off
--------

``make signoff RELEASE=1`` started the sign-off run beside the project
checks, and sign-off failed at once on the files that it reads:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's files: there is no file build/eco/src/rtl/*.sv
   FAIL  design       2 of 4 items passed, 0 s
           fail files: 2 named files do not exist: build/eco/src/rtl/*.sv, build/eco/src/model/xtp_model.py
   ERROR mutants      0 of 1 items passed, 0 s
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/synth/1_synth.v
   ERROR coverage     0 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   ERROR rtl          0 of 1 items passed, 56 s
   ERROR equiv        0 of 1 items passed, 56 s
           error run: files.synth: there is no file build/eco/synth/1_synth.v
   ERROR gatesim      0 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 62 s

The rule ``signoff`` of ``16ee6b8`` named the change's GDS, views and final
database but not ``eco-sources`` and ``eco-synth``: the change's edit
reads 1.1's final database and the patch table, not the patched synthesis,
so nothing before sign-off built it. Run 26 had built both by their own
targets before its sign-off, on a build folder that was not empty, so the
fault did not show there. With four checks in error and ``design`` failed,
the run could not pass; it was stopped by hand at 17:32:55, with ``make
check`` passed and the back-end checks running, to free the machine for
the fixed commit.

Commit ``a880232`` adds ``eco-sources`` and ``eco-synth`` to the rules
``signoff`` and ``record``, and a check, ``make signoff-inputs``, that reads
make's rule database (``make -p -n -B signoff``, running nothing) and
finds every build file that the change's configuration and design
description name among the targets that ``signoff`` reaches; ``make
test-signoff-inputs`` sees it fail on a copy of the make file with the rule
of ``16ee6b8`` (``build/eco/synth/1_synth.v`` and the sources not made).
Both run in ``make ci``. Run 28 ran ``make signoff RELEASE=1`` of
``a880232`` on this build folder (``runs/signoff_run28.rst``), and run 29
is the release run of ``a880232`` from an empty build folder
(``runs/release_run29.rst``).
