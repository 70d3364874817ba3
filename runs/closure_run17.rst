Run 17: closure
===============

Run 17 is ``make place``, ``make global-route``, ``make detail-route``,
``make eco``, ``make final gds views`` from a clean checkout of commit
``ae81e72``, in an empty build folder, followed by ``make signoff RECORD=1``
in the same checkout after it was moved to commit ``5a94f31``. Between the
two commits no input of a stage before the views changed, and the content
stamps reran only the shift ECO round (whose output had kept its input's
date, now touched) and the views. The pending list of ``ae81e72`` still named
the slew and size misses of run 14, which is why the sign-off ran at the
later commit. While it ran, a ``make routed-image`` started from the main
checkout with ``BACKEND`` pointing into this build hashed the stage inputs
under absolute paths, saw new stamps and rebuilt the tree, repair and global
route databases in place. It was stopped before detailed routing; the routed,
ECO and final databases that sign-off read are those of the run, and the
project's own checks below were then run by their scripts on that final
database, not through make.

Synthesis and placement
-----------------------

Synthesis maps 87,766 cells (87,751 standard cells and the 15 macros), the
floorplan check reads 53.74% starting utilization on the fixed outline, and
``make place`` took 18 minutes. Every flop carries the name of its RTL
register bit, so the capture flops are named ``g_lane[*].u_lane.rise_data``
and ``fall_data`` in ``[[timing.offset]]``, and the configuration has no
``[[retimed]]`` group.

Clock tree and hold buffers
---------------------------

The clock stage gives each lane's capture flops a scan enable buffer in the
middle of their column and repairs the nets that the move stretched, before
the tree (79 buffers on 31 nets in run 16, 53 on 22 in run 17). The scan
stitch keeps each clock net's flops together, so that consecutive flops of
a chain share a clock gate or the trunk. Hold buffers by endpoint class
(``scripts/hold_buffers.tcl``), with buffers that delay pins of more than one
class counted as mixed:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - run 14, final
     - run 17, after global routing
     - run 17, final
   * - scan input
     - 5,021
     - 843
     - 843
   * - SRAM input
     - 595
     - 965
     - 965
   * - data input
     - 117
     - 223
     - 223
   * - mixed
     - 995
     - 801
     - 802
   * - all
     - 6,728
     - 2,832
     - 2,833

Hold repair works on SS and FF together, so a buffer is not counted by
corner. The worst hold slack after the tree, before repair, was -116.3 ps at
SS and -92.6 ps at FF (run 14: -95.8 ps).

Routing and ECO
---------------

Global routing had no overflow and read +7.6 ps of setup at SS and +12.0 ps
of hold at FF after its repairs. Detailed routing took 52 minutes with no
violation. The ECO stage then extracted the routed block:

.. code-block:: text

   func before SS setup_wns_ps 8.5 hold_wns_ps 13.3
   func before FF setup_wns_ps 178.5 hold_wns_ps 1.5
   func before setup_tns_ps 0.0
   func before slew_violations 55 capacitance_violations 0
   func cells_added 5 cells_resized 0
   func nets_rerouted 5
   func route attempt after 0 pins without access, 0 more nets cleared
   func route attempt stopped: DRT-1231
   func route attempt after 1 pins without access, 90667 more nets cleared
   func after SS setup_wns_ps 14.0 hold_wns_ps 13.3
   func after FF setup_wns_ps 178.7 hold_wns_ps 2.6
   func after setup_tns_ps 0.0
   func after slew_violations 0 capacitance_violations 0
   shift before SS setup_wns_ps 267.0 hold_wns_ps 25.8
   shift before FF setup_wns_ps 586.0 hold_wns_ps 4.6
   shift before setup_tns_ps 0.0
   shift before slew_violations 0 capacitance_violations 0
   shift nothing to repair

The 55 pins over the slew limit at FF (up to 350.6 ps) were the loads of
five long signal nets, which the repair after global routing had left at
up to 10% under the limit on estimated wires. The first route of the
repaired block stopped in its third pass on DRT-1231 at
``g_lane[0].u_lane.u_fifo.entry[0][10]/SE``, a scan enable pin of a net that
the repair had not touched, as in ECO experiments E1 and E2. The second
attempt cleared every signal wire and routed the block again from its
guides.

Sign-off
--------

``signoff run --record`` on the final database passed 23 checks and failed
four:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 32 of 90677 loaded nets have no or partial parasitics (unrouted or open?): srv_data[0], srv_data[8], ...
   ERROR power        error run: the parasitics do not fit the layout (pin srv_data[0]:12 not found)
   ERROR ir           error run: the parasitics do not fit the layout (pin srv_data[0]:12 not found)
   FAIL  clocks       26 of 28 items passed
           fail slew/func/TT: 65.387 ps (at most 60), u_estimator.u_correlator.g_reader[2].g_track[1].u_column.g_lag[3].u_lag.accumulator[4]/CLK; 3 of 12944 pins over

The first three have one cause. Synthesis names each flop after the
register bit that it drives, and the ``srv_data`` register is the output
port itself, so the 32 flops carry exactly the names of their ports
(``srv_data[0]`` and so on). In the SPEF, the internal node
``srv_data[0]:12`` of the port net then reads as pin 12 of the flop, and the
reader finds no such pin. The flops need names apart from their ports
(``afe_run`` took a suffix for that reason), which takes a new synthesis.
The clock-pin slew was 55.2 ps in run 14; its cause has not been traced. The
ECO's second route routed every net again, clock nets included.

.. list-table:: Run 17 against run 14
   :header-rows: 1

   * - figure
     - run 14
     - run 17
   * - synthesized cells
     - 88,636
     - 87,751 and 15 macros
   * - placed cells (sign-off)
     - 94,070
     - 89,056
   * - setup at SS, extracted
     - +7.2 ps
     - +14.0 ps (TT +138.0, FF +178.7; shift +267.0 at SS)
   * - hold, extracted
     - +1.2 ps at FF
     - +2.6 ps at FF, +11.9 ps at SS, +11.3 ps at TT
   * - data slew over 320 ps
     - 37 pins at FF, worst 347.0 ps
     - none, worst 315.5 ps at FF
   * - clock-pin slew at TT
     - 55.2 ps (clocks-only run)
     - 65.4 ps on 3 pins
   * - RTL comparison
     - 10,360 of 12,839 registers proved, 2,479 of 40,601 points on random
       cycles, nine ``[[retimed]]`` groups
     - 13,018 of 13,018 registers, 35 outputs and 2,127 macro inputs proved,
       no ``[[retimed]]`` group
   * - hold buffers
     - 6,728 (5,021 on scan inputs)
     - 2,833 (843 on scan inputs)
   * - cell area
     - 13,397.6 um2
     - 12,906.1 um2
   * - wire length
     - 530,975 um
     - 525,120 um
   * - power and static drop
     - 148.6 mW, 1.01%
     - not computed (SPEF name clash)

Worst scan enable slew of each lane's capture flops on the extracted wires (``scripts/capture_slew.tcl``):

.. list-table::
   :header-rows: 1

   * - lane
     - run 14, SS / TT / FF (ps)
     - run 17, SS / TT / FF (ps)
   * - rd0
     - 332.2 / 332.1 / 347.0
     - 148.6 / 104.6 / 83.1
   * - rd1
     - 260.1 / 256.8 / 265.8
     - 151.7 / 107.0 / 85.3
   * - rd2
     - 266.6 / 266.9 / 278.1
     - 164.5 / 116.2 / 92.8

The check fails on run 14's database (limit 320 ps) and passes on run 17's.

The project's own checks, run by their scripts on the final database:

.. code-block:: text

   PASS check            floorplan and scan check (inside make signoff), 53.74% starting utilization
   PASS clock tree       core skew 54.9 ps, insertion 316.5 ps at SS; 43.7 ps, 219.1 ps at FF
   PASS lane report      setup 170.5 ps, hold 157.8 ps or more; clock-to-data 11.6 to 21.5 ps at SS, 8.9 to 14.9 ps at FF
   PASS SLVT share       6,635 of 89,056 cells, 7.45%
   PASS capture slew     SS, TT and FF
   PASS scan-shift       all chains of the final netlist
   PASS reset-x          final netlist
        hold buffers     2,833 (843 scan, 965 SRAM, 223 data, 802 mixed)

Not run in this record: the failing-input tests of the back-end checks
(``make test-backend-checks``), which need the run's database through make.

