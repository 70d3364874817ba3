Runs 37 and 38: the derivative routed, repaired and signed off
==============================================================

Run 37 takes ``barwing_xtp12`` from placement through the clock tree
planned for its floorplan, repair, global route, detailed route and the ECO
rounds, with the flow of commit ``d58b628`` (``scan_mode`` buffered and
repaired with the test inputs free, closing func rounds after the shift
round). Run 38 is the ECO of commit ``07c24d4`` on run 37's routed database:
make reran only the new stage that keeps the tight shift paths, the closing
rounds and the shift check, then the antenna repair, fill, final database,
GDS, views and ``make signoff``. Each stage ran under the memory cap, with
its peak memory and wall time in ``reports/stage_cost.txt``; the ECO
figures are lines of ``reports/eco.txt``.

Databases (SHA-256, first 12 digits):

.. code-block:: text

   4_4_detail_place.odb   64bb085be7c7   6_2_detail_route.odb   3c18ff04807d
   5_1_cts.odb            624e0bb71200   6_3_eco_shift.odb      bb7384c2a0be
   5_2_repair.odb         b69db16b5acb   6_3_eco_kept.odb       0724a48942bb
   6_1_global_route.odb   3dbf1b786d3a   6_3_eco.odb            5baf062d1adb

Run 37: tree, repair and routes
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - wall time, peak memory
   * - repair after the tree
     - setup +20.0 ps at SS, hold +9.7 ps at FF (placement parasitics)
     -
   * - global route and repair
     - setup -22.4 ps at SS before the repair, +20.4 ps after; hold +12.0
       ps at FF; no overflow; 959,109 um
     - 787 s, 3.31 GB
   * - detailed route, four threads
     - passes with 35,180, 5,061, 3,713, 68, 2, 2 and 0 violations;
       774,239 um, 1,231,875 vias
     - 8,251 s, 34.97 GB (the test command ran beside it)

Run 37: ECO rounds of commit ``d58b628``
----------------------------------------

.. code-block:: text

   func before SS setup_wns_ps 15.9 hold_wns_ps -11.7
   func before FF setup_wns_ps 190.0 hold_wns_ps -8.3
   func before slew_violations 0 capacitance_violations 0
   func leakage TT_mw before 3.3275 after 3.2789
   func leakage swapped L_to_R 5369 SL_to_R 3498 SL_to_L 1397
   func repaired SS setup_wns_ps 24.1 hold_wns_ps 31.6
   func cells_added 13 cells_resized 2
   func route window violations 0 opens 0 wall_s 1287
   func ndr PASS ndr-spacing: no routed shape lies under a non-default rule's spacing
   func after SS setup_wns_ps 8.9 hold_wns_ps 31.5
   func after FF setup_wns_ps 190.0 hold_wns_ps 8.1
   shift before SS setup_wns_ps -63.9 hold_wns_ps 31.5
   shift before setup_tns_ps -551.7
   shift cells_added 0 cells_resized 5
   shift after SS setup_wns_ps 19.4 hold_wns_ps 31.5
   shift after FF setup_wns_ps 451.9 hold_wns_ps 8.1
   close1 leakage swapped L_to_R 548 SL_to_R 34 SL_to_L 95
   close1 after SS setup_wns_ps 21.0 hold_wns_ps 31.5
   close1 after FF setup_wns_ps 190.0 hold_wns_ps 8.1
   check after SS setup_wns_ps -74.6 hold_wns_ps 31.5
   check after setup_tns_ps -943.5

The slew at the ``scan_mode`` loads is gone (no slew violation in any
round). The func round's window route lost 15 ps against its repair, on
the net from a placement buffer at x = 180.5 um to loads near x = 294 um,
and the first closing round took setup back to +21.0 ps. The shift check
then read -74.6 ps: the paths from the lane reset pins through the
``scan_mode`` bypass gate to the lane FIFO pointers, bounded to 1 ns in
both modes, are timed only in shift. The shift round had taken three of
their cells to SL; the closing round's leakage swaps, which read func
slack only, took them back to R. The worst path:

.. code-block:: text

   rd0_rst_n -> wire938 -> place9221 -> _145659_ (AND4, B = scan_mode)
     -> _145660_ -> place6148 -> place6147 -> _145661_ (OR4) -> place5711
     -> _145670_ (OR2) -> place5500 -> _187429_ -> _187431_
     -> g_lane[0].u_lane.u_fifo.read_binary[4]/D         -74.6 ps at SS

Run 38: kept shift paths and closing round of commit ``07c24d4``
----------------------------------------------------------------

Timed in shift as routed, the shift round's result has one endpoint under
the 25 ps swap threshold (13 cells, none of the three above); with every
L and SL combinational cell that the swaps could take set to R (6,610
cells, restored before the marks), 88 endpoints fall under it, and the
cells on their worst paths, 140 in all, are kept:

.. code-block:: text

   shift kept as_routed endpoints 1 worst_ps 19.4 cells_so_far 13
   shift kept all_r endpoints 88 worst_ps -101.1 cells_so_far 140
   shift kept cells 140 under_ps 25.0 swapped_to_r_for_timing 6610
   close1 before SS setup_wns_ps 8.9 hold_wns_ps 31.5
   close1 leakage swapped L_to_R 548 SL_to_R 29 SL_to_L 95
   close1 leakage candidates 4251 left clock 1906 lane 48 hold 0 dont_touch 6 spare 0 untimed 399 dont_use 0
   close1 repaired SS setup_wns_ps 21.0 hold_wns_ps 31.5
   close1 cells_added 0 cells_resized 2
   close1 route window violations 0 opens 0 wall_s 187
   close1 ndr PASS ndr-spacing: no routed shape lies under a non-default rule's spacing
   close1 after SS setup_wns_ps 21.0 hold_wns_ps 31.5
   close1 after TT setup_wns_ps 137.1 hold_wns_ps 17.8
   close1 after FF setup_wns_ps 190.0 hold_wns_ps 8.1
   close1 after slew_violations 0 capacitance_violations 0
   check kept released 140
   check after SS setup_wns_ps 19.4 hold_wns_ps 31.5
   check after FF setup_wns_ps 451.9 hold_wns_ps 8.1
   check after slew_violations 0 capacitance_violations 0

The first closing round met every floor, so no second round ran. The
stages took 28 min 5 s of stage time (kept 4 min 20 s, close1 19 min 18 s, release and check 4 min 27 s).

Run 38: project checks in ``make signoff``
------------------------------------------

.. code-block:: text

   core_clk SS sinks 15061  skew_ps 66.9 limit 80.0  insertion_ps 304.0 limit 350.0
   core_clk FF sinks 15061  skew_ps 45.3 limit 80.0  insertion_ps 208.1 limit 350.0
   slvt_cells 4057 of 108582, 3.74% limit 28.0%
   hold_buffers 809 (scan 119, sram 219, data 124, mixed 347)
   lane   corner flops     setup_ps      hold_ps skew_min_ps skew_max_ps
   rd0    SS     32        201.1        122.3       43.6       60.3
   rd1    SS     32        191.9        133.1       34.4       47.9
   rd2    SS     32        198.6        127.3       40.9       55.2
   FAIL lane 0 clock-to-data skew at SS beyond +/-60.0 ps
   PASS capture flop slew at SS
   FAIL 1 clock nets have no routed wire

The check, scan shift, reset and assertion items passed. The lane 0
clock-to-data skew at SS is 0.3 ps over its 60 ps bound. The clock net
without wire is ``core_clk_hub_1_0_2_2``: its driver, the BUFx16f
``core_clk_hub_1_0_2_2_buffer`` of the core branch tree, has had no load
since the tree stage (``5_1_cts.odb`` already holds it so), so the net has
one pin and no route; the buffer serves no function.

Run 38: sign-off
----------------

``make signoff`` ran ``signoff run signoff/barwing_xtp12.toml -j 4`` (signoff
1.6d) on run 38's final database, GDS and views. Its verdict:

.. code-block:: text

   SIGNOFF FAIL barwing_xtp12 (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels
   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/barwing_xtp12/barwing_xtp12.lef
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for barwing_xtp12: run once with --record, and commit it
   figures: bench_samples_per_cycle=12 bench_cycles=22595 synth_cells=1.0598e+05 die_area_um2=85666
     core_area_um2=83086 cell_area_um2=16113 wire_length_um=7.7433e+05 power_mw=158.84 period_ns=1
     setup_slack_ns=0.0194 hold_slack_ns=0.00808 timed_endpoints=73067 exceptions=10
     excepted_endpoints=4148 max_delays_ns=1 cells_power_mw=42.082

Every other check passed: electrical 13 of 13, slack 42 of 42, goals 5 of
5, drc, lvs, ir, routing, clocks, sdc, power, macros, gatesim and the
function checks. Items from ``build/signoff/barwing_xtp12/report.json``:

.. code-block:: text

   slew/func/SS            pass  0 pins over; worst _143695_/A 0.3029 ns (at most 0.32)
   slew/shift/SS           pass  0 pins over; worst _143695_/A 0.3029 ns (at most 0.32)
   setup_slack_func_SS_ns  pass  0.020994 (at least 0.015)
   hold_slack_func_FF_ns   pass  0.00808 (at least 0.006)
   hold_slack_shift_FF_ns  pass  0.00808 (at least 0.006)
   clock_slew_ps           pass  38.932 (at most 50)
   setup/func/SS           pass  0.020994 ns, u_estimator.u_solver.norm_shift[0]/QN to u_estimator.u_solver.seed_table.seed[7]/D
   setup/shift/SS          pass  0.0194 ns, rd1_rst_n to u_step_join.step_loaded/D
   setup/shift/FF          pass  0.45192 ns, rd0_rst_n to g_lane[0].u_lane.u_fifo.read_binary[4]/D

Sign-off's own extraction reads the ECO's last figures within 0.1 ps
(+21.0 ps func and +19.4 ps shift at SS, +8.1 ps hold at FF). The two
failed items are not of the layout: no view of the derivative is committed
under ``views/barwing_xtp12/`` to compare the built views with, and no
record run (``--record``) of the derivative has been made. The DRC deck
ran on 183 of the die's 912 windows, as sign-off draws them.

The routed picture ``runs/routed_lags12_run38.png`` is drawn from run 38's
``6_final.gds`` by ``flow/lib/routed_image.py`` (the recipe of ``make
routed-image``, written to this name).
