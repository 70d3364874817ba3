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

Part 1 ended at 19:44:35 with no stage going. Part 2 runs the 1.1 ECO
target on the same checkout and build folder: its content stamps hold
every stage up to the func round, so it starts with the closing rounds,
then the shift round, final, gds, views, the change and ``make signoff
RELEASE=1``. At this session's pace (func round 61 min against 65 min in
run 25 and 89 min in run 27) that is about 4 h.
