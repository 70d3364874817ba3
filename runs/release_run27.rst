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

The run spans two sessions on the same checkout and build folder. This
record holds its first part; it is completed when the run has ended.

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
