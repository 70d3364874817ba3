Run 21: release 1.0, from a clean checkout of commit f7c47b3
============================================================

Run 21 is the release run: ``make place``, ``make global-route``, ``make
detail-route``, ``make eco``, ``make final``, ``make gds``, ``make views``
and ``make signoff RELEASE=1``, all from one clean checkout of commit
``f7c47b3`` in an empty build folder, at eight threads. The commit holds the
views that run 20 wrote from its final database (commit ``29beff3``, whose
build inputs it keeps), so the run had to rebuild them exactly.

Repetition
----------

Every database of the run equals run 20's, byte for byte:

.. code-block:: text

   1_synth.v                  72050784895c...  equal
   4_4_detail_place.odb       94d7d87bb605...  equal
   5_1_cts.odb                4aa42f4acc31...  equal
   5_2_repair.odb             6a86c76a2299...  equal
   6_1_global_route.odb       e66afddafa88...  equal
   6_2_detail_route.odb       d779bab4db98...  equal
   6_3_eco.odb                1fc201413b75...  equal
   6_final.odb                df202dae152a...  equal
   6_final.v                  7dbfe651505c...  equal
   6_final.spef               equal but for its *DATE line
   views (LEF, 3 Liberty, 2 SDC)   equal to the committed views

The flow therefore repeats exactly through detailed routing and the ECO at
eight threads, which runs 19 and 20 had shown only through global routing.
Sign-off's 108 figures equal run 20's, but for the RTL simulation's time.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - place (synthesis to detailed placement)
     - 17 min 1 s
     - 2.1 GB
   * - global-route (clock trees, repair, global routing)
     - 11 min 17 s
     - 2.9 GB
   * - detail-route
     - 47 min 23 s
     - 33.9 GB
   * - eco (extraction, repair in both modes, incremental route)
     - 30 min 57 s
     - 34.0 GB
   * - final, gds, views
     - 8 min 2 s
     - 3.0 GB

The ECO's report equals run 20's line for line: hold -1.7 ps at FF before,
12 buffers added, 11 nets rerouted in the first attempt, and +3.0 ps after,
with setup +4.7 ps at SS throughout; shift mode needed nothing.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 503 s
   PASS  clocks       28 of 28 items passed, 782 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  rtl          6 of 6 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1117 s
   PASS  routing      5 of 5 items passed, 1214 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.004729 hold_slack_ns=0.003007 ... power_mw=147.43
   SIGNOFF PASS barwing_xtp: 30 passed; not applicable: frozen, antenna, levels, faults

The run was held to the release bars (``--release``), with nothing on the
pending list. ``lock`` compared the limits file with the locked one and
found it unchanged, ``rebuilt`` found the six committed views equal to the
ones just built, and ``record`` found the run's figures within 2% of
``runs/signoff.csv``, run 20's record. Not applicable: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``levels`` (no hardened block) and ``faults`` (none listed).

Project checks
--------------

Every project check of ``make signoff`` passed, with the same figures as run
20:

.. code-block:: text

   PASS signoff
   PASS check            (outline, keep-out, 53.73% starting utilization, pins, macros, 11 scan chains)
   PASS backend-checks
   PASS scan-shift
   PASS reset-x
   5 passed, 0 failed

   rd0    SS     32        170.3        158.2       11.8       20.3
   rd1    SS     32        171.2        158.8       12.1       19.9
   rd2    SS     32        172.8        157.1       14.3       22.7
   rd0    FF     32        178.3        173.5        8.9       14.3
   rd1    FF     32        179.5        174.1        9.2       13.8
   rd2    FF     32        179.9        173.5       10.2       14.9
   skew_ps 59.4 limit 80.0        insertion_ps 331.1 limit 350.0   (SS)
   skew_ps 47.3 limit 80.0        insertion_ps 230.5 limit 350.0   (FF)
   slvt_cells 6689 of 88566, 7.55% limit 28.0%
   hold_buffers 2757 (scan 865, sram 930, data 159, mixed 803)
   scan_shift: 11 passed, 0 failed  (chains of 1,399 to 1,430 and 3 x 554)

The lane columns are setup and hold slack and the least and greatest
clock-to-data skew (ps). The whole run took 2 hours 25 minutes, from 01:08
to 03:34; a run of the test command (``.ci/run``, in another checkout) ran
beside it during the ECO stage.

The model comparison, the lane capture document and the SRAM port trace
were run on run 20's final database (``runs/closure_run20.rst``), which
equals run 21's byte for byte, and were not repeated.

Clock-pin slew
--------------

Sign-off's worst clock-pin slew at TT, 57.5 ps against 60, is at
``u_aligner.even_step[14]/CLK`` on the register tree leaf
``clknet_leaf_26_core_clk_registers``: one ``BUFx12_ASAP7_75t_SL`` at
(75, 164) driving 20 flops from x = 30 to x = 102 um. Timed at TT with
each run's SPEF, the same leaf, with the same driver and loads at the same
places, reads:

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 21
   * - slew at ``u_aligner.even_step[14]/CLK`` (ps)
     - 36.9
     - 57.5
   * - wire capacitance of the leaf (fF)
     - 14.5
     - 16.7
   * - resistance from the driver to the farthest flop (ohm)
     - 1,342
     - 2,561
   * - total resistance of the leaf (ohm)
     - 3,895
     - 4,936

The wire to the two aligner flops at x = 30 um carries twice the resistance
of run 18's, so the routing of that branch, not the tree, sets the figure.
The tree builder's register leaves are not split by span as the gated leaves
are, and this one spans 72 um. The figures come from a scratch OpenROAD
session on each run's final database and SPEF (``report_net`` and a
shortest-resistance walk of the leaf's SPEF resistors), which is not part
of the flow.

Setup
-----

The worst setup path at SS, from ``u_estimator.u_solver.multiplier0.b_padded[8]``
to ``u_estimator.u_solver.multiplier0.sum_q[10]``, is the same in run 18
(+23.4 ps on this path, +18.9 ps overall) and run 21 (+4.7 ps). Timed at SS
with each run's SPEF, its clocks agree within 1 ps, and the data arrives
17.8 ps later in run 21. One wire of the net of ``place5543``, a
``BUFx8_ASAP7_75t_L`` that drives 85 loads (65 fF), accounts for more than
that, since the stages before it are 7 ps faster in run 21:

.. code-block:: text

   run 18   place5543/Y   85  65.1 fF  121.4  74.6  521.6 ^
            _142338_/A              201.3  57.9  579.4 ^
            _142338_/Y     2   1.1 fF   54.6  57.5  637.0 v
   run 21   place5543/Y   85  65.4 fF  121.1  68.8  514.4 ^
            _142338_/A              243.6  75.8  590.2 ^
            _142338_/Y     2   1.1 fF   60.7  63.1  653.3 v

The columns are fanout, load, slew, delay and arrival (ps). The routed
branch to the ``NOR2x1`` input is 17.9 ps slower, and its slew 42 ps
higher, which the gate adds another 5.6 ps to. The net was buffered in
placement and is the same in both runs, so routing sets the difference.
These figures come from ``report_checks`` in the same scratch sessions as
the slew figures above.
