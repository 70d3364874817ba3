Run 24: the second routed 1.1 candidate
=======================================

Run 24 is a clean clone of ``69ca0cc`` (the SRAM gates balanced 40 ps ahead
of the flops at SS, from 60 ps in run 23) in an empty build folder, at the
flow's thread counts (six for placement, eight for the back end). Two
commits were taken into the checkout before the stage that reads them:
``92d2024`` (the ECO's shift round times the registers behind clock gates,
``runs/shift_reference_trace.rst``) before the ECO began, and ``f78018b``
with ``da10720`` (the ECO's closing rounds) after its func round had
ended; neither changes a file that an earlier stage reads, so every
database before them is what the final flow builds.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - place
     - 20 min
     - as run 23
   * - clock tree, repair, global route
     - 13 min
     - core_clk skew 69.0 ps at SS and 54.7 ps at FF on placement
       parasitics (earliest sink an aligner SRAM clock pin at 268.7 ps,
       latest a register at 337.7 ps at SS), against 82.2 ps for run 23's
       tree; 515 hold buffers after the tree (run 23: 359), since the SRAM
       inputs are now captured 20 ps later; global route without overflow,
       setup at SS -15.3 ps on its estimate and +20.5 ps after repair (run
       23: +0.9 ps), hold at FF +12.0 ps, 88 more hold buffers and 158
       buffers from the electrical repair
   * - detailed route
     - 53 min, 34.0 GB
     - no violation
   * - ECO, func round
     - 69 min
     - see below
   * - ECO, closing rounds and shift round
     - 2 h 32 min, 34.4 GB
     - see below

ECO
---

The func round's extraction read +12.3 ps of setup at SS and +3.8 ps of hold
at FF (run 23: +24.7 and +2.8 ps). The leakage step swapped 7,437 cells (TT
leakage 2.116 to 2.075 mW, SS 3.288 to 3.038 mW), and the repair reached
+25.1 ps at SS and +8.4 ps at FF on the extracted routes with 8 cells added.
The incremental route then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_estimator.u_correlator.g_reader\[0\].g_track\[2\].u_column.g_lag\[5\].u_lag.accumulator\[7\]/SE does not have access point

so the second attempt cleared every signal wire (84,917 nets) and routed the
block again from its guides, which took 50 minutes. The new routes read

.. code-block:: text

   func after SS setup_wns_ps -1.7 hold_wns_ps 17.9
   func after FF setup_wns_ps 180.1 hold_wns_ps 8.0

so the block routed again lost 26.8 ps of setup against the repair's
estimate and missed even the requirement. The ECO had no step that looked
at these figures: its shift round would have read the func result as it
stood. The run was stopped in the shift round, and the ECO was started again
once the closing stage below was committed; the func round's database was
kept, since nothing that it reads had changed.

The cause of the loss is the full reroute, not the repair: the repair's
estimate holds the old routes of every untouched net, and the router built
new ones. The fix (``f78018b``) is a closing stage after the func round,
which runs func rounds on its result, each extracting it again and
repairing, routing and timing it when anything is under the floors, until
one has nothing under them or two have run. It reads the same eco.tcl, so
the func round already built stayed as it was. The closing rounds of run
24:

.. code-block:: text

   close1 before SS setup_wns_ps -1.7   (570 more leakage swaps, 2 cells added, 15 resized)
   close1 repaired SS setup_wns_ps 18.4
   close1 route: DRT-1231 on u_estimator.u_solver.scaled_qm\[1\]\[6\]/SE, every wire cleared and routed again
   close1 after SS setup_wns_ps 10.6 hold_wns_ps 18.1 (FF hold 7.5)
   close2 repaired SS setup_wns_ps 18.1 (2 cells added, 2 resized)
   close2 route: DRT-1231 on the same pin, every wire cleared and routed again
   close2 after SS setup_wns_ps 15.4 hold_wns_ps 18.0 (FF hold 8.1, TT setup 136.3)
   shift before SS setup_wns_ps 67.7, FF hold_wns_ps 8.1
   shift nothing to repair

Each incremental route of run 24 stopped on DRT-1231 at a flop's scan enable
pin on a net that the repair had not touched, where the ECOs of runs 18 to
23 routed in their first attempt; each full route from the guides moved the
worst setup path by 7 to 27 ps against the repair's estimate. The setup
floor of 15 ps is then met only by chance: the second closing round ended
0.4 ps over it. The shift round, with the gates' SE pins held at 0, had
nothing to repair and added no buffer on the lane inputs.

The pin of the closing rounds' stops, ``scaled_qm[1][6]``, is a core scan
flop inside the spare group ``spare_x4y4``; the func round's
(``accumulator[7]``) has no spare cell near it. Pin access reported no pin
without an access point (``#stdCellPinNoAp = 0``) before each stop, which came
at 80% of the first routing iteration; the cause is not found.

Sign-off
--------

After the ECO, ``make final gds`` and ``make views VIEW_RUN="run 24"`` ran in
the checkout; sign-off then ran as ``make signoff RECORD=1`` runs it, with
``signoff run signoff/barwing_xtp.toml -j 8 --record`` and the project checks
(``make check``, ``make backend-checks``, ``make scan-shift`` and ``make
reset-x`` on the final netlist) started side by side in one script:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   OPEN  rebuilt      0 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=12547 wire_length_um=5.5109e+05 power_mw=104.51 setup_slack_ns=0.015382 hold_slack_ns=0.008053 ... cells_power_mw=30.415
   SIGNOFF OPEN barwing_xtp (not signed off): 28 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults, record

   PASS check
   PASS backend-checks
   PASS scan-shift
   PASS reset-x

   skew_ps 72.4 limit 80.0     (SS; earliest 234.2 ps at an aligner SRAM clock pin, latest 306.6 ps)
   skew_ps 50.2 limit 80.0     (FF; insertion 203.0 ps)
   rd0 SS setup 172.4 hold 156.7 skew 13.5 to 22.3 ps; rd2 SS skew 20.6 to 30.6 ps
   hold_buffers 610 (scan 201, SRAM 73, data 188, mixed 148)
   slvt_cells 3304 of 83761, 3.94%

``rebuilt`` was open only because the checkout still held release 1.0's
views; the views of this run are committed after it. Placed cells: 83,761 in
sign-off's count, 83,272 without the 489 spares and ties (goal at most
84,000). Power 104.5 mW at TT (cells 8.5 clock, 9.8 registers, 12.1
combinational), clock-pin slew 36.4 ps, IR drop 0.69%, hold +8.1 ps at FF in
both modes, +22.8 ps at SS, setup +180.0 ps at FF and +67.7 ps in shift at
SS.

Not done in this run: the model comparison and lane document into the
documents, and the power record of run 24.

``runs/model_compare_run24.txt`` is run 24's model comparison, the lines
that ``scripts/model_compare.tcl`` writes at SS, TT and FF on the final
database and parasitics against the views of this run, gathered as ``make
model-compare RUN="run 24"`` gathers them (run outside make, since the
checkout's sign-off was running); no line failed. It has not yet been
carried into the integration notes.
