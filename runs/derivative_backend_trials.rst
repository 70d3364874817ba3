Back-end trials for the derivative on release 1.1's databases
=============================================================

The derivative's back end gained a memory cap on every stage, a thread
count of its own for detailed routing, a repair of every endpoint at global
route and views named by level. No 12-lag database past placement exists
yet, so each piece was run on the 6-lag databases of the release 1.1 build
(release 1.1's scripts, 83,780 placed cells), copied into scratch folders,
at 3 threads and under a cap of 22 GB. The ECO route has a record of its own
(``runs/eco_route_window.rst``).

Memory cap
----------

``scripts/memory_cap.py`` runs a stage, polls the resident memory of its
process tree every half second, and above ``MEMORY_CAP_GB`` stops the tree,
removes the stage's outputs and fails. Every run adds a line with its status,
peak and wall time to ``reports/stage_cost.txt``. ``make test-memory-cap``
runs a small session that reads the slow-corner libraries and writes a
database, first under the normal cap and then under 0.05 GB:

.. code-block:: text

   memory cap: removed .../tests/memory_cap.odb
   memory cap: memory_cap_low stopped after 1 s at a peak of 0.12 GB, over the cap of 0.05 GB (MEMORY_CAP_GB); see .../logs/memory_cap_low.log
   memory_cap_normal status ok peak_gb 0.37 wall_s 5 cap_gb 44 threads -
   memory_cap_low status over_cap peak_gb 0.12 wall_s 1 cap_gb 0.05 threads -
   test-memory-cap: the cap stopped the run

The output of the first run stood in place and was removed. The cap also
removed the abstract of a views trial whose session failed on a broken link
in the scratch folder, as it does for any failed stage.

Repair at global route
----------------------

``flow/lib/global_route.tcl`` repairs setup on every endpoint under its 20 ps
margin instead of the worst one alone. On release 1.1's ``5_2_repair.odb``
both start from 202 endpoints under the margin and end with none:

.. list-table::
   :header-rows: 1

   * - figure
     - worst endpoint (release 1.1's log)
     - every endpoint
   * - setup at SS before / after repair
     - -15.3 / +20.5 ps
     - -15.3 / +20.6 ps
   * - endpoints under the margin after repair
     - 0
     - 0
   * - setup moves
     - 243 resized (202 threshold swaps), 1 removed, 4 pin swaps
     - 151 resized (113 threshold swaps), 38 buffers, 9 removed, 1 cloned,
       1 pin swap
   * - hold at FF after the hold passes
     - +12.0 ps
     - +12.0 ps
   * - stage wall time and peak
     - about 5 min at 8 threads
     - 6.1 min and 2.6 GB at 3 threads

On this database the repair of the worst endpoint alone already left no
endpoint under the margin, so the change gains nothing here. It guards
against a repair that gives up on its worst endpoint while others stay
under the margin, as one did in the ECO on run 23's routed estimate (+0.9 ps
against +20.3 ps for a repair of every endpoint).

Views
-----

The view writer ran in a scratch folder on release 1.1's ``6_final.odb`` and
its parasitics, one session for each corner and each mode:

.. list-table::
   :header-rows: 1

   * - view
     - peak, wall time
     - against release 1.1's view
   * - ``barwing_xtp12_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1.8 GB, 51 s each
     - equal apart from the first line and the library name
       (``barwing_xtp12_SS``); the cell stays ``barwing_xtp``
   * - ``barwing_xtp12_func.sdc``
     - 2.7 GB, 75 s
     - equal apart from the first line
   * - ``barwing_xtp12_shift.sdc``
     - 3.0 GB, 84 s
     - only the reference pins differ
   * - ``barwing_xtp12.lef``
     - 1.0 GB, 13 s
     - equal apart from the first line (``MACRO barwing_xtp``, 295.92 by
       184.95 um)

The shift constraints are now read with every clock gate's SE pin held at 0,
and that hold is taken off again before they are written, so the view holds
only scan_en and scan_mode. Each lane's reference pin moves from a capture
flop to a FIFO entry behind its clock gate, as sign-off chooses (on run 23,
``runs/shift_reference_trace.rst``), and the core's from a solver register to
a correlator accumulator:

.. code-block:: text

   clock     release 1.1 view                                   this trial
   rd0_clk   g_lane[0].u_lane.fall_data[0]/CLK                 g_lane[0].u_lane.u_fifo.g_entry[13].data[8]/CLK
   rd1_clk   g_lane[1].u_lane.fall_data[15]/CLK                g_lane[1].u_lane.u_fifo.g_entry[13].data[17]/CLK
   rd2_clk   g_lane[2].u_lane.rise_seen/CLK                    g_lane[2].u_lane.u_fifo.g_entry[4].data[5]/CLK
   core_clk  u_estimator.u_solver.multiplier0.product[47]/CLK  u_estimator.u_correlator.g_reader[0].g_track[0].u_column.g_lag[5].u_lag.accumulator[4]/CLK

The trial's views were not compared with sign-off's own constraints, and no
views of the derivative were written or committed.

Short route
-----------

``make route-trial`` routes the global-route database for
``ROUTE_TRIAL_ITERATIONS`` passes at ``ROUTE_THREADS`` and saves nothing. It
ran on release 1.1's ``6_1_global_route.odb`` for one pass at two threads
under a cap of 22 GB, and the cap stopped it in that pass:

.. code-block:: text

   memory cap: route_trial_2 stopped after 1274 s at a peak of 22.02 GB, over the cap of 22 GB (MEMORY_CAP_GB); see .../logs/route_trial_2.log
   route_trial_2 status over_cap peak_gb 22.02 wall_s 1274 cap_gb 22 threads 2

Against release 1.1's detailed route of the same database at eight threads,
the router's time scaled with the threads and its memory did not:

.. list-table::
   :header-rows: 1

   * - step
     - 8 threads (release 1.1)
     - 2 threads (trial)
   * - pin access
     - 2 min 46 s, 1.8 GB
     - 11 min 21 s, 1.8 GB
   * - first pass at 10%
     - 39 s, 9.8 GB
     - 2 min 44 s, 8.6 GB
   * - first pass at 20%
     - 1 min 46 s, 19.7 GB
     - 7 min 16 s, 18.4 GB
   * - end of the first pass
     - 12 min 3 s, peak 31.2 GB
     - stopped over 22 GB before 30%

At this size fewer threads save little memory, so the thread count decides
the route's time far more than its peak, and a block whose first pass does
not fit the machine at eight threads will not fit at two either. The trial at
four threads and both trials on a 12-lag global route are still to run, and
the derivative's ``ROUTE_THREADS`` stays at its starting value of 4 until
then.
