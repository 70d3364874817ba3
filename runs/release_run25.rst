Run 25: release 1.1, from a clean checkout of commit ec21baf
============================================================

Run 25 is the release run of release 1.1: ``make place``, ``make
global-route``, ``make detail-route``, ``make eco``, ``make final``, ``make
gds``, ``make views`` and ``make signoff RELEASE=1``, one after the other
from one clean checkout of commit ``ec21baf`` in an empty build folder, at the flow's thread counts (six for placement, eight for the back
end). The commit holds the views that run 24 wrote from its final database
(``VIEW_RUN`` = run 24) and an empty ``signoff/pending``, so the run had to
rebuild the views exactly and pass with nothing open.

Repetition
----------

Every database of the run equals run 24's, byte for byte (SHA-256 of each
file, the first 12 digits shown):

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

Run 24 was a clean clone of ``69ca0cc`` that took in later flow commits
before the stages that read them; this run built the final flow in one
pass, and every stage came out the same. The flow therefore repeats exactly
through detailed routing, every ECO round and its full reroutes, at these
thread counts.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - place (synthesis to detailed placement)
     - 17 min 30 s
     - 2.0 GB
   * - global-route (clock trees, repair, global routing)
     - 10 min 59 s
     - 2.6 GB
   * - detail-route
     - 44 min 51 s
     - 32.7 GB
   * - eco (func round, two closing rounds, shift round, each routed again after DRT-1231 but the shift round)
     - 3 h 57 min
     - 33.1 GB
   * - final, gds, views
     - 8 min 38 s
     - 2.8 GB
   * - signoff (sign-off run beside the project checks)
     - 22 min 16 s
     - 10.6 GB

The ECO's report equals run 24's line for line (``runs/closure_run24.rst``):
the func round repaired to +25.1 ps at SS, stopped on DRT-1231 at
``accumulator[7]/SE`` and routed every net again from the guides (-1.7 ps);
the two closing rounds stopped on DRT-1231 at ``scaled_qm[1][6]/SE`` and
were routed again (+10.6 ps, then +15.4 ps); the shift round had nothing to
repair.

A scratch OpenROAD session on run 24's databases, not part of the flow,
listed every cell within 3 um across and 2.2 um up and down of the two flops
before and after each round's repair. Around ``scaled_qm[1][6]`` the first
closing round changed two cells, both threshold swaps four rows away, and
around ``accumulator[7]`` the func round changed eleven, all threshold
swaps and none in the flop's row; no cell was added, moved or resized beside either
flop. The stops therefore come from no change next to the pin; their cause
is still not found.

Sign-off
--------

The run first called ``make signoff RELEASE=1 RECORD=1``, and sign-off
stopped before any check with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since a release run compares its figures with the committed record and may
not write it. ``make signoff RELEASE=1`` then ran in the same checkout, with
nothing else changed; the project checks of the first call had passed and ran
again in the second. The make file now refuses the two flags together.

A record run of its own (``signoff run signoff/barwing_xtp.toml -j 4
--record`` with its own ``--out``, in a second clean checkout of ``ec21baf``
on this run's build folder) was started beside the release run and stopped
before it ended, with 25 checks passed and drc, mutants and the rest still
running, so that no run went on at the end of the session. Its record is
not written, and ``runs/signoff.csv`` stays run 24's ``--record``, whose
databases equal this run's byte for byte.


.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  crossings    13 of 13 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  placement    4 of 4 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  grid         7 of 7 items passed, 526 s
   PASS  electrical   13 of 13 items passed, 559 s
   PASS  parasitics   3 of 3 items passed, 562 s
   PASS  slack        42 of 42 items passed, 565 s
   PASS  corners      11 of 11 items passed, 566 s
   PASS  power        6 of 6 items passed, 586 s
   PASS  gatesim      20 of 20 items passed, 594 s
   PASS  macros       11 of 11 items passed, 686 s
   PASS  exceptions   3 of 3 items passed, 836 s
   PASS  constrained  19 of 19 items passed, 837 s
   PASS  clocks       28 of 28 items passed, 837 s
   PASS  sdc          25 of 25 items passed, 837 s
   PASS  rtl          6 of 6 items passed, 871 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  mutants      2 of 2 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  routing      5 of 5 items passed, 1319 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barwing_xtp: 30 passed; not applicable: frozen, antenna, levels, faults

The run was held to the release bars (``--release``), with nothing on the
pending list: ``lock`` found the limits and the bench unchanged,
``rebuilt`` found the six committed views equal to the ones just built, and
``record`` compared the run's figures with ``runs/signoff.csv``, run 24's
record. The figures were within the record check's bounds.

Project checks
--------------

``make signoff`` ran the project checks beside the sign-off run:

.. code-block:: text

   PASS check
   PASS backend-checks
   PASS scan-shift
   PASS reset-x
   PASS signoff
   5 passed, 0 failed

The whole run took 5 h 41 min, from 20:20 to 02:16. The test command
(``.ci/run``, in another checkout) ran beside it from 20:34 to 20:56,
during placement, global routing and the start of detailed routing. The model comparison, the lane capture document and the
SRAM port trace were run on run 24's final database, which equals this
run's byte for byte, and were not repeated.
