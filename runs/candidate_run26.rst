Run 26: candidate run of release 1.2
====================================

Run 26 built the reader mask of release 1.2 from a clean checkout of commit
``ca8b87b`` on release 1.1's databases, the build folder of release run 25
(a clean checkout of ``ec21baf`` in an empty folder), whose ``eco`` folder
was removed first. Every 1.1 stage was current by its content stamps, so
make ran only the change's stages, at eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - ``eco-synth``, the patched RTL synthesized as 1.1's
     - 2 min 16 s
     -
   * - ``eco-edit``, the patch on 56 spare cells
     - 9 s
     -
   * - ``eco-route``, 88 nets, every other net held
     - 12 min 16 s
     - 21.8 GB
   * - ``eco-final``, database, netlist, parasitics
     - 2 min 46 s
     - 2.9 GB
   * - ``eco-gds``
     - 22 s
     - 1.2 GB
   * - ``eco-views`` (three sessions at a time)
     - 3 min 3 s
     - 2.8 GB
   * - ``make signoff RECORD=1``
     - 33 min 15 s
     - 14.3 GB

``make eco-views-commit`` copied the LEF, the three Liberty models and both
SDC files into ``views/1.2``, whose first lines name run 26.

Databases
---------

The synthesized netlist of the patched RTL (SHA-256 ``80b9f31d...``) equals
that of every development run, and the routed database (``29e39dc8...``)
equals that of the last route trial (``runs/reader_mask_trials.rst``, trial
7) byte for byte. The router's violations fell 497, 48, 35, 28, 18, 18, 0 in
both, so the route repeats at eight threads.

.. code-block:: text

   eco route: 84906 nets held with 1869113 shapes (0 split), 88 nets to route
   eco layers used: M2 M3 M4
   eco violations: 0

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL barwing_xtp-mask (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, record
   FAIL  frozen       7 of 14 items passed
           fail layer/M1: 85 changes: _001142_ (VIA12 new at 161.973 100.089), ...
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The configuration listed M1 to M4 and V1 to V3 under ``[frozen] layers``,
which names the layers that must keep their shapes, not those that may
change, so the check failed on exactly the layers that the route was meant
to change. The list is now V4 to V8 and M5 to M9, and ``signoff run --only
frozen`` on run 26's build, at commit ``d5442b4``, passes with it:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 197 s
 Every other check passed,
goals among them (cells_added, cells_removed, cells_moved, cells_resized 0,
nets_rerouted 88 against the patch table's 88, and 1.1's power, setup, hold
and clock slew goals). The record holds the run's 16 main figures beside
release 1.1's.

The project checks of ``make signoff`` all passed: the floorplan and scan
check, the back-end checks on the change's database (lane report, clock tree
at SS and FF, SLVT share, capture slew, hold buffers, clock wire), the scan
shift simulation through the 11 chains and the four-state reset simulation of
the change's final netlist, the assertion run, and the reports of the new
and touched paths and of the layers changed.

.. list-table:: Release 1.1 (run 25) and release 1.2 (run 26)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - power at the workload, TT
     - 104.51 mW
     - 104.52 mW
   * - cells: clock / registers / combinational
     - 8.53 / 9.77 / 12.11 mW
     - 8.53 / 9.77 / 12.11 mW
   * - setup at SS func / TT / FF / SS shift
     - +15.4 / +131.3 / +180.0 / +67.7 ps
     - +15.2 / +132.1 / +180.0 / +67.6 ps
   * - hold at FF (both modes) / TT / SS
     - +8.1 / +15.8 / +22.8 ps
     - +8.0 / +16.2 / +22.1 ps
   * - clock-pin slew at TT
     - 36.4 ps
     - 36.4 ps
   * - core_clk skew and insertion at SS
     - 72.4 and 306.6 ps
     - 72.4 and 306.6 ps
   * - lane clock-to-data skew at SS
     - 13.5 to 30.6 ps
     - 13.5 to 30.6 ps
   * - static IR drop, VDD
     - 0.69%
     - 0.69%
   * - placed cells, SLVT share, hold buffers
     - 83,761, 3.94%, 610
     - 83,761, 3.94%, 610
   * - wire M2 / M3 / M4 (M5 to M7 unchanged)
     - 136.32 / 204.18 / 121.32 mm
     - 136.67 / 204.77 / 122.24 mm
   * - timed endpoints
     - 56,011
     - 56,025

The timed endpoints rise by 14; the D pins of the seven used spare flops,
tied in 1.1, are timed in 1.2. The setup figure at SS is the same solver path
in both (``u_estimator.u_solver.projection_sum[2][23]``), 0.2 ps later in
1.2; that path has no net of the patch, and the cause of the 0.2 ps was not
traced.

The spares used, with each one's function and nets, are in
``runs/reader_mask_spares_run26.txt``, and each new and touched net's worst
setup path at SS and hold path at FF, on 1.1's database (before) and 1.2's
(after), in ``runs/reader_mask_paths_run26.txt``; the integration notes
group them by function.

Layers
------

``make eco-layers`` compares the GDS of 1.1 and 1.2 layer by layer. Seven
masks change, M1 (the vias' landing shapes) to M4, and V4 and above keep
every shape:

.. code-block:: text

   layer/datatype  removed  removed_um2    added    added_um2
      19/0             159       0.0630      210       0.0832
      20/0             997       3.0654     2647      10.0925
      21/0             159       0.0515      210       0.0680
      25/0             401       0.1299     1474       0.4776
      30/0             780       4.0077     4189      16.2052
      35/0              68       0.0294     1231       0.5318
      40/0             106       1.0864     1860      24.6702
   7 layers changed

Not run
-------

The release run is not part of run 26: it builds release 1.1 again from an
empty folder, and takes about five and a half hours before the change's
stages.
