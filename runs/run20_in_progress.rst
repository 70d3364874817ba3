Run 20: the corrected clock stage, from a clean checkout
=======================================================

Run 20 is ``make place`` through ``make views`` and ``make signoff RECORD=1``
from a clean checkout of commit ``29beff3`` in an empty build folder, the
first routed run with the capture flops ordered by name. Its views are the
ones to commit for the release run.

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

The project's own checks in ``make signoff`` were still running when the
session's work stopped, so they are not judged here, and the run's
``runs/signoff.csv`` was not taken into the repository, whose record stays
run 18's. The views of run 20 are not committed yet.
