Run 28: sign-off of commit a880232 on release run 27's build folder
==================================================================

Run 28 ran ``make signoff RELEASE=1`` of commit ``a880232`` in release run
27's checkout (a clean checkout of ``16ee6b8``, brought to ``a880232`` with
no local change) on run 27's build folder, from 17:33:24 to 17:57:07 (23
min 43 s, 14.4 GB at the peak). It is not a release run, since its build
folder was not empty: it shows that the fixed sign-off rule builds what
the change's configuration reads and that the change signs off with
``--release``, before the release run of ``a880232`` (run 29) reaches its
sign-off.

No stage input differs between ``16ee6b8`` and ``a880232`` (the commits
between change the make file's sign-off rule and checks, ``eco/eco.mk``'s
NDR check, scripts of checks and documents), so every content stamp of run
27's build held: make applied the patches to the sources (``eco-sources``)
and synthesized them (``eco-synth``, 1 min 37 s; ``eco/synth/1_synth.v``
``80b9f31d2975...``, equal to run 26's), ran no other stage, and started the
sign-off run beside the project checks. The databases that it read are run
27's, equal to runs 25 and 26 (``runs/release_run27.rst``).

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 77 s
   PASS  crossings    13 of 13 items passed, 101 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  frozen       17 of 17 items passed, 234 s
   PASS  placement    4 of 4 items passed, 271 s
   PASS  grid         7 of 7 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  parasitics   3 of 3 items passed, 408 s
   PASS  electrical   13 of 13 items passed, 408 s
   PASS  slack        42 of 42 items passed, 410 s
   PASS  corners      11 of 11 items passed, 410 s
   PASS  power        6 of 6 items passed, 487 s
   PASS  macros       11 of 11 items passed, 507 s
   PASS  gatesim      22 of 22 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 666 s
   PASS  constrained  19 of 19 items passed, 669 s
   PASS  exceptions   3 of 3 items passed, 669 s
   PASS  clocks       28 of 28 items passed, 669 s
   PASS  sdc          25 of 25 items passed, 670 s
   PASS  ir           2 of 2 items passed, 682 s
   PASS  rtl          6 of 6 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  routing      5 of 5 items passed, 1110 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       17 of 17 items passed, 198 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_samples_per_cycle=12 bench_cycles=22603 synth_cells=82336 die_area_um2=54730 core_area_um2=52672 cell_area_um2=12547 wire_length_um=5.5295e+05 power_mw=104.52 period_ns=1 setup_slack_ns=0.015202 hold_slack_ns=0.008004 timed_endpoints=56025 exceptions=10 excepted_endpoints=4022 max_delays_ns=1 cells_power_mw=30.422
   SIGNOFF PASS barwing_xtp-mask: 32 passed; not applicable: antenna, levels

With ``--release``, ``frozen`` passed on the corrected layer list (V4 and
above unchanged against 1.1's database), ``goals`` passed its 13 goals
(1.1's and the change's: no cell added, removed, moved or resized, nets
rerouted at most 88), ``record`` compared the figures with run 26's
``--record`` in ``runs/signoff.csv``, and ``faults`` ran the configuration's
17 listed faults. ``routing`` notes that nets with a non-default rule were
held to the LEF's spacing; ``make eco-ndr`` measures the patch nets against
the rules (below).

The project checks of ``make signoff`` ran beside it:

.. code-block:: text

   PASS check
   PASS backend-checks
   PASS scan-shift
   PASS reset-x
   PASS eco-assertions
   PASS eco-paths
   PASS eco-layers
   PASS eco-ndr
   PASS signoff
   9 passed, 0 failed

``eco-ndr``: 88 patch nets with 9,359 routing-layer shapes against the 20
nets with a non-default rule; the nearest, ``_017097_``, lies 298 nm from
``clknet_0_core_clk_registers`` on M1, against a rule spacing of 36 nm.

The release run of ``a880232``, run 29, began at 17:33:26 in another clean
checkout with an empty build folder; its placement and global routing ran
beside this run, and its detailed routing started after this run ended.
