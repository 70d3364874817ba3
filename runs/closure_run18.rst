Run 18: signed off
==================

Run 18 is ``make place``, ``make global-route``, ``make detail-route``,
``make eco``, ``make final gds views`` and ``make signoff RECORD=1``, all
from one clean checkout of commit ``12e246e`` in an empty build folder. The
sign-off run ended in SIGNOFF PASS with 27 checks passed and none open, and
every project check in ``make signoff`` passed (check, back-end checks, scan
shift and four-state reset on the final netlist). The whole run took 2 hours
23 minutes. After it, ``make views VIEW_RUN="run 18"`` wrote the views again
from the same final database with the run in their first line, and
``make views-commit``, ``make model-compare``, ``make lane-doc`` and
``make test-backend-checks`` ran in the same checkout.

Two changes since run 17 reached the layout. Synthesis names each flop that
drives an output port with the suffix ``_q`` (``srv_data_q[0]``), so the
SPEF nodes of the port nets no longer read as flop pins, and parasitics,
power and IR pass. The clock stage halves a leaf group of gated registers
while its sinks span more than 40 um.

Clock-pin slew
--------------

Run 17's three pins over 60 ps at TT sat on one gated leaf net,
``u_estimator_u_correlator_g_reader_2__g_track_1__u_column_accumulator_clk_6``:
12 correlator accumulator flops over 44 by 26 um, driven by one
``BUFx12_ASAP7_75t_SL``. The net had 95.8 um of wire (27.5 um on M2, 49.4 um
on M3, 19.0 um on M4) and 15.7 fF of wire load, and it was the same before
the ECO's second route as after it, so the tree and not the reroute set it.

.. code-block:: text

   run 17  slew/func/TT: 65.387 ps (at most 60), u_estimator.u_correlator.g_reader[2].g_track[1].u_column.g_lag[3].u_lag.accumulator[4]/CLK; 3 of 12944 pins over
   run 18  slew/func/TT: 44.656 ps (at most 60), g_lane[0].u_lane.overflow/CLK; 0 of 12944 pins over

The split added 26 leaf buffers (728 in the gated groups and the clock gate
tree against 702), and the balance step added fewer delay stages (412
against 445). The core tree stays within its targets:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
     - target
   * - core_clk skew at SS / FF (ps)
     - 54.9 / 43.7
     - 59.1 / 47.2
     - 80
   * - core_clk insertion at SS / FF (ps)
     - 316.5 / 219.1
     - 331.6 / 230.9
     - 350 at SS
   * - worst clock-pin slew at TT (ps)
     - 65.4
     - 44.7
     - 60

Routing and ECO
---------------

Global routing had no overflow and read +10.3 ps of setup at SS and +12.0 ps
of hold at FF after its repairs (run 17: +7.6 and +12.0). Detailed routing
took 47 minutes at eight threads and 34 GB, with no violation left. The ECO
stage then found, on the extracted routed block:

.. code-block:: text

   func before SS setup_wns_ps 18.8 hold_wns_ps 1.2
   func before FF setup_wns_ps 178.7 hold_wns_ps -0.6
   func before slew_violations 28 capacitance_violations 0
   func cells_added 13 cells_resized 0
   func nets_rerouted 12
   func route attempt after 0 pins without access, 0 more nets cleared
   func after SS setup_wns_ps 18.9 hold_wns_ps 14.4
   func after FF setup_wns_ps 178.7 hold_wns_ps 3.1
   func after slew_violations 0 capacitance_violations 0
   shift before SS setup_wns_ps 220.3 hold_wns_ps 27.8
   shift before FF setup_wns_ps 550.3 hold_wns_ps 6.9
   shift nothing to repair

This time the incremental route finished in its first attempt (no DRT-1231),
so the whole ECO took 31 minutes. The ECO's own figures are read on the
flow's extraction, and sign-off's agree with them: setup +18.9 ps at SS and
hold +3.1 ps at FF.

Sign-off
--------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 556 s
   PASS  electrical   13 of 13 items passed, 556 s
   PASS  slack        42 of 42 items passed, 557 s
   PASS  power        6 of 6 items passed, 662 s
   PASS  clocks       28 of 28 items passed, 775 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  rtl          6 of 6 items passed, 873 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  routing      5 of 5 items passed, 1208 s
   SIGNOFF PASS barwing_xtp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - setup at SS (ps)
     - +14.0
     - +18.9
   * - hold at FF (ps)
     - +2.6
     - +3.1
   * - worst data slew (ps, FF)
     - 315.5
     - 301.9
   * - power at the workload, TT (mW)
     - not computed
     - 147.4
   * - static drop VDD / VSS
     - not computed
     - 1.01% / 0.96%
   * - placed cells
     - 89,056
     - 88,562
   * - synthesized cells
     - 87,751
     - 87,314
   * - RTL comparison
     - 13,018 of 13,018 registers
     - 13,018 of 13,018 registers
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

``lock`` was not applicable because the checkout had no locked limits beside
it to compare, and ``rebuilt`` because commit ``12e246e`` lists no committed
view. The limits file in ``signoff/`` is the locked one, unchanged.

Project checks
--------------

.. code-block:: text

   skew_ps 59.1 limit 80.0         (SS)
   insertion_ps 331.6 limit 350.0  (SS)
   skew_ps 47.2 limit 80.0         (FF)
   insertion_ps 230.9 limit 350.0  (FF)
   slvt_cells 6689 of 88562, 7.55% limit 28.0%
   hold_buffers 2753
   hold_buffers_scan 862
   hold_buffers_sram 929
   hold_buffers_data 159
   hold_buffers_mixed 803

The lane report reads capture setup of 170.5 ps or more and hold of 156.7 ps
or more at both corners, with clock-to-data skew from 11.8 to 23.1 ps at SS
and 9.1 to 15.2 ps at FF. The worst scan enable slew at a capture flop is
165.0 ps at SS (lane 2), and the worst scan input slew 229.9 ps at SS. The
scan shift simulation passed all 11 chains of the final netlist, and the
four-state reset simulation passed.

The failing-input tests of the back-end checks (``make test-backend-checks``)
ran on run 18's final database. The clock tree check failed the tree with a
weak root buffer and the SLVT check the block with every cell on SLVT, but
the lane report passed lane 1 with its capture buffer swapped to a BUFx2
(skew 26.2 to 39.2 ps at FF), so that case did not test the report. The case
now swaps it to an HB1xp67 delay cell, and with it the lane report fails on
the same database:

.. code-block:: text

   rd1    FF     32        246.7         78.7       69.0      102.4
   FAIL lane 1 clock-to-data skew at FF beyond +/-60.0 ps

That rerun used the recipe's commands on run 18's database in place of
``make``, since the run's checkout held the old case.

Not checked here: the DRC deck ran on 114 of the die's 570 windows, LVS
traced metal and vias to the cells' pins without extracting devices, and
ASAP7 has no antenna rules.
