Run 33: the derivative's first back-end pass on its frozen outline
=================================================================

Run 33 takes ``barwing_xtp12`` from the frozen outline (commit ``a364a8a``)
through the clock tree, repair, global route and detailed route, with the
back-end scripts of commit ``3eb4b45`` (the later commits of this session
change only the ECO route and the test command). It is the first pass of
the derivative through the back end, and its clock tree is still the 6-lag
tree design of ``flow/barwing_xtp12/clock.tcl``. The stages ran in
``build/barwing_xtp12`` of a development checkout, each under the memory cap
with its peak memory and wall time in ``reports/stage_cost.txt``.

Placement
---------

Fixing the outline at the sized values changed ``setup.tcl``, so every front
stage ran again. Each database equals run 32's byte for byte (SHA-256, first
12 digits):

.. code-block:: text

   1_synth.v              284ccf5d2c1c   3_5_tapcell.odb        bd481753571b
   2_scan.odb             e52c5f874bf8   4_1_global_place.odb   c9519c366d91
   3_1_floorplan.odb      c849dd754f9b   4_2_scan_stitch.odb    ea4ba9ce2d10
   3_2_macros.odb         e7a1b99c1de1   4_3_resize.odb         96cfbcbf9c10
   3_4_pdn.odb            81e1389447b9   4_4_detail_place.odb   0deecba66af1

Clock tree
----------

The tree builder and the project's own trunk and gate trees, unchanged from
the 6-lag block, put 1,204 buffers on the clock gate tree and the gated
groups and 4,107 sinks on the register trunk. The project's clock tree check
on the tree's database at SS (placement parasitics, M5 clock wire) reads:

.. code-block:: text

   core_clk SS sinks 15061
   earliest 318.1 ps at u_estimator.g_bank[8].u_bank.g_macro[1].u_sram.u_macro/clk
   latest 420.4 ps at u_estimator.g_bank[6].u_bank.g_sum[9].sum[23]/CLK
      360 ps    409
      380 ps   8550
      400 ps   6074
   skew_ps 102.3 limit 80.0
   FAIL core_clk skew at SS
   insertion_ps 420.4 limit 350.0
   FAIL core_clk insertion delay at SS

Most sinks arrive between 380 and 420 ps, about 90 ps later than in the
6-lag block (306.6 ps routed), on a die 25% wider and 25% taller. The tree
is to be planned from this floorplan, not scaled, and the run goes on with
it so that the route's memory and time are known.

Repair and global route
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, WNS / TNS
     - hold at FF
     - wall time
     - peak memory
   * - clock tree (before repair)
     - -80.9 / -5,776.4 ps
     - -28.5 ps
     - 4 min 16 s
     - 2.5 GB
   * - repair after the tree
     - +20.3 / 0 ps
     - +9.2 ps
     - 2 min 14 s
     - 2.6 GB
   * - global route, then repair of every endpoint under 20 ps
     - -20.0 / -378.1 ps before, +18.8 / 0 ps after
     - +0.1 ps before, +12.0 ps after
     - 10 min 6 s
     - 3.4 GB

The global route has no overflow on any layer, 963.6 mm of wire and 110,510
nets:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1412280        391482           27.72%             0 /  0 /  0
   M3             1761931        481012           27.30%             0 /  0 /  0
   M4             1394996        204924           14.69%             0 /  0 /  0
   M5             1528228         85023            5.56%             0 /  0 /  0
   M6             1312185        142262           10.84%             0 /  0 /  0
   M7             1318695         25202            1.91%             0 /  0 /  0

Detailed route
--------------

The route runs at four threads (``ROUTE_THREADS``) under a cap of 40 GB.
Pin access took 6 min 19 s, and the first pass took 32 min 38 s and peaked at
35.0 GB with 35,151 violations:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 12438 violations.
       elapsed time = 00:13:48, memory = 28845.44 (MB).
   [INFO DRT-0199]   Number of violations = 35151.
   [INFO DRT-0267] cpu time = 02:06:35, elapsed time = 00:32:38, memory = 33881.65 (MB), peak = 34976.13 (MB)

The route ended clean after seven passes, in 1 h 46 min of wall time (the
stage's own count is 6,359 s), with a peak of 35.4 GB by the router's count
and 36.3 GB of resident memory by the process's:

.. code-block:: text

   pass         1       2      3     4    5    6    7
   violations   35,151  5,194  3,697 140  1    1    0

   Total wire length = 778404 um.
   Total number of vias = 1236053.

The wire is 186 mm on M2, 280 mm on M3, 149 mm on M4, 42 mm on M5, 89 mm
on M6 and 31 mm on M7. At four threads the derivative's route holds about as
much as release 1.1's whole route at eight threads (33.8 GB), which agrees
with the short route at two threads on release 1.1's global route
(``runs/derivative_backend_trials.rst``): the router's memory follows its
progress over the die more than its thread count, while its time falls with
threads. By that reading, eight threads would need about 36 to 40 GB and
about half the time, which would fit the 44 GB cap only with nothing else of
size beside it; this is an estimate, and no eight-thread route of the
derivative has run. The short routes at two and four threads on the
derivative's global route (``make route-trial``) have not been run; the
full route here stands for the four-thread one.

The routed database is of the 6-lag tree design, so it is kept only as a
test bed (for the ECO rounds' window route at this size), since the planned
tree of run 36 replaces its tree.

Run 36: the planned tree through global route
---------------------------------------------

Run 36 builds the core tree planned for this floorplan (commit ``e7a2ede``,
"Clock tree at 12 lags") on run 33's placement, in a back-end folder of its
own, and routes it globally. The tree, repair and global route take 3 min
51 s, 2 min 4 s and 8 min 31 s at 2.5, 2.2 and 3.3 GB. The tree check on the
global-route database (placement parasitics) reads:

.. code-block:: text

   earliest 273.3 ps at u_estimator.g_bank[7].u_bank.g_macro[1].u_sram.u_macro/clk
   latest 334.8 ps at u_estimator.g_bank[5].u_bank.z[0]/CLK
   skew_ps 61.4 limit 80.0
   insertion_ps 334.8 limit 350.0
   PASS core_clk tree at SS

.. list-table::
   :header-rows: 1

   * - figure
     - run 33 (6-lag tree design)
     - run 36 (planned tree)
   * - insertion / skew at SS, tree check
     - 420.4 / 102.3 ps
     - 334.8 / 61.4 ps
   * - setup at SS after the tree, before repair
     - -80.9 ps
     - -40.5 ps
   * - after repair: setup SS, hold FF
     - +20.3, +9.2 ps
     - +20.0, +9.7 ps
   * - global route before repair: setup SS, hold FF
     - -20.0, +0.1 ps
     - -19.4, -0.2 ps
   * - after the global route's repair: setup SS, hold FF
     - +18.8, +12.0 ps
     - +20.2, +12.0 ps
   * - global-route wire, overflow
     - 963.6 mm, 0
     - 958.9 mm, 0

Run 36's global-route database is the input of its detailed route, which
has not run.

Next
----

- The route's thread count from the short routes, then the detailed route,
  the ECO rounds with the window route, final, GDS, views and
  ``signoff run signoff/barwing_xtp12.toml`` in both modes, with every
  failure listed by class.
