Back end: repair after the tree and at global route
===================================================

Run 10 takes run 6's placed database (84,824 cells) through the clock tree,
repair, global and detailed routing. Timing is read with both corners in one
session, the constraints read again once the tree is built, and placement
parasitics with clock wires on M5 until global routing.

Setup repair after the tree is held to the worst path of each pass, as at
placement. It took the slow corner from -77 ps to -22 ps in two minutes,
mostly by threshold swaps:

.. code-block:: text

   [INFO RSZ-0040] Inserted 82 buffers.
   [INFO RSZ-0051] Resized 644 instances: 96 up, 0 up match, 0 down, 548 VT
   setup SS setup_wns_ps -21.6 hold_wns_ps -68.1

Hold repair at both corners, with ``scan_en`` free and a margin of 10 ps,
then inserted 5,648 buffers and gave 43 ps of setup back:

.. code-block:: text

   [INFO RSZ-0046] Found 5344 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5648 hold buffers.
   hold SS setup_wns_ps -65.4 hold_wns_ps 10.5
   hold FF setup_wns_ps 175.5 hold_wns_ps 10.0

The last endpoint repaired was a scan input
(``u_estimator.u_solver.covariance[156]$_DFF_P_/SI``). Which setup paths the
hold buffers lengthened was not traced in this run.

Global routing had no overflow (M2 33%, M3 24%, M4 20%, above 6%), but its
parasitics read the slow corner another 25 ps worse than placement. A repair
pass on the routed estimate, with incremental global routing, took 6 minutes
and left no overflow:

.. code-block:: text

   groute SS setup_wns_ps -90.8 hold_wns_ps -4.7
   groute FF setup_wns_ps 147.8 hold_wns_ps -0.2
   [INFO RSZ-0051] Resized 537 instances: 19 up, 0 up match, 0 down, 518 VT
   [INFO RSZ-0032] Inserted 13 hold buffers.
   repair SS setup_wns_ps -49.6 hold_wns_ps 5.5
   repair FF setup_wns_ps 147.8 hold_wns_ps 5.5

.. list-table::
   :header-rows: 1

   * - stage (run 10)
     - setup WNS SS (ps)
     - setup TNS (ps)
     - hold WNS SS / FF (ps)
     - overflow
   * - after the tree
     - -77.2
     - -33,503
     - -68.1 / -68.5
     -
   * - setup repair
     - -21.6
     - -3,486
     - -68.1 / -68.5
     -
   * - hold repair, legalised
     - -65.7
     - -4,468
     - 10.5 / 0.7
     -
   * - global route
     - -90.8
     - -24,471
     - -4.7 / -0.2
     - 0
   * - repair at global route
     - -49.6
     - -18,675
     - 5.5 / 5.5
     - 0

Detailed routing was started with the slow corner still 50 ps short, to
reach a routed database in the time left. The worst endpoints at global
route were in the solver (``u_solver.projected``, ``u_solver.covariance``)
and in the history banks (``g_bank[7].u_bank.low_rows``).
