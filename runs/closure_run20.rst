Run 20: the corrected clock stage, from a clean checkout
========================================================

Run 20 is ``make place`` through ``make views`` and ``make signoff RECORD=1``
from a clean checkout of commit ``29beff3`` in an empty build folder, the
first routed run with the capture flops ordered by name. Its views are the
committed views of release 1.0.

Its placed, clock tree and global route databases are equal, byte for
byte, to those of the two side-by-side runs of ``runs/release_run19_stopped.rst``,
so the flow repeats exactly through global routing in three processes.
Detailed routing took 49 minutes and left no violation. The ECO stage found:

.. code-block:: text

   func before SS setup_wns_ps 4.7 hold_wns_ps 0.0
   func before FF setup_wns_ps 178.3 hold_wns_ps -1.7
   func before slew_violations 0 capacitance_violations 0
   func cells_added 12 cells_resized 0
   func nets_rerouted 11
   func route attempt after 0 pins without access, 0 more nets cleared
   func after SS setup_wns_ps 4.7 hold_wns_ps 14.9
   func after FF setup_wns_ps 178.3 hold_wns_ps 3.0
   func after slew_violations 0 capacitance_violations 0
   shift before SS setup_wns_ps 221.9 hold_wns_ps 28.9
   shift before FF setup_wns_ps 552.2 hold_wns_ps 6.6
   shift nothing to repair

Setup at SS after detailed routing is +4.7 ps, against +18.8 ps in run 18
from the same global-route figures (+10.3 ps in both), so the router's
result, not the tree, sets the setup margin. The ECO's hold repair does not
touch setup, and the margin is smaller than run 18's.

The sign-off run, with ``--record``, ended in SIGNOFF OPEN: 28 checks
passed, ``lock`` among them, and only ``rebuilt`` failed, as the pending
list says. The committed views of run 18 differ from run 20's in 165 to 197
Liberty entries a corner and in both SDC files, and the LEF is equal.

.. code-block:: text

   OPEN  rebuilt      1 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 490 s
   PASS  clocks       28 of 28 items passed, 753 s
   SIGNOFF OPEN barwing_xtp (not signed off): 28 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults, record
   figures: ... setup_slack_ns=0.004729 hold_slack_ns=0.003007 ... power_mw=147.43

Project checks
--------------

The project's checks of ``make signoff`` that had been stopped before they
finished were run again in the same checkout on the same final database
(``make backend-checks``, and ``make scan-shift`` and ``make reset-x`` on the
final netlist); ``make check`` had passed in the sign-off run. All passed:

.. code-block:: text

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
   PASS 6_final: 0 failures in 24 s  (four-state reset)

The lane columns are setup and hold slack and the least and greatest
clock-to-data skew (ps). Sign-off's worst clock-pin slew is 57.5 ps at TT
(``u_aligner.even_step[14]/CLK``, at most 60), against 44.7 ps in run 18,
and its worst data slew 301.4 ps at FF.

Views
-----

``make views VIEW_RUN="run 20"`` then wrote the views again from the same
final database with the run in their first line; they are the committed
views. ``make model-compare RUN="run 20"`` passed at every corner (the block
agrees with each model arc in the model's own conditions within 0.7 ps), and
``make lane-doc RUN="run 20"`` wrote the lane capture report. ``make
sram-trace`` found no port path through an SRAM macro (15 macros, 83 inputs
and 46 outputs traced), and ``make test-sram-trace`` saw it fail on a
database with such a path in each direction. The record of this run,
``runs/signoff.csv``, is its ``--record``.
