ECO route with released windows on release 1.1's func round
============================================================

The ECO rounds of the derivative route the nets of changed cells alone
(``flow/lib/eco_route.tcl``), with every other net held as fixed special
wiring as in release 1.2's route of the reader mask, and with the held nets
released in a window around each changed cell. No 12-lag routed database
exists yet, so the route was tried on release 1.1's func round: the repaired
database ``6_3_eco_func_repaired.odb`` of the 6-lag release build, against
that round's input ``6_2_detail_route.odb``, both written by release 1.1's
scripts. The route ran at 3 threads under a memory cap of 22 GB, and the
round's ``after`` phase of ``flow/barwing_xtp12/eco.tcl`` extracted and timed
the result at SS, TT and FF, as a round does.

Release 1.1's route of the same round
-------------------------------------

The func round of the release build added 8 buffers (3 on setup paths, 5 for
hold) and swapped 7,437 cells to slower flavours. Its incremental route
stopped after 6 minutes on a pin of a net that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_estimator.u_correlator.g_reader\[0\].g_track\[2\].u_column.g_lag\[5\].u_lag.accumulator\[7\]/SE does not have access point

The second attempt cleared 84,917 nets and routed the block again from its
guides in 43.5 minutes at eight threads, with a peak of 33.5 GB, and setup
at SS fell from the repair's +25.1 ps to -1.7 ps.

Changes and windows
-------------------

A cell is changed when it is new, has another footprint or has moved. A swap
between the R, L and SL flavours of a master keeps every pin and obstruction
shape, so the 7,437 swapped cells keep their wires. A net is routed when its
pins differ from the input's or one of them is on a changed cell. The round
gave:

.. code-block:: text

   func route window cells_added 8 cells_resized 0 cells_moved 0 cells_removed 0 flavour_swaps 7437 nets_changed 15
   func route window windows 8 nets_released 101 clock_nets_held_in_windows 3 nets_routed 116 nets_held 84818

Each window is the changed cell's outline grown by one row (270 nm) on every
side, on M1 to M3, the layers through which a pin is reached (M1 pins, V1 to
M2, V2 to M3). That leaves the router seven M2 tracks above and below the cell
and seven M3 tracks at either side, against 31 nm for the widest end-of-line
rule of those layers. Any held net with a shape in a window is routed again
whole. Counted on the same round, windows of two rows would have released
163 nets and four rows 335. Clock nets stay held inside a window, so that no
new route changes the tree's latency; three of them crossed a window.

Trials
------

Trial A routed the 116 nets from a global route of the scratch session. The
router ended clean, and setup at SS read +13.7 ps after extraction. The worst
path, from ``u_estimator.u_solver.projected[106]`` to ``norm_value[1]``,
touches no routed net, and read +28.9 ps on the repaired database. Its
launch flop's QN net ``_011992_`` went from 13.2 to 15.5 fF, because the
released net ``_001675_``, whose guides lay on M1 to M3, was routed on M5
24 nm beside it:

.. code-block:: text

   repaired   13.2  174.8  128.5  420.2 ^ u_estimator.u_solver.projected[106]/QN (SDFHx1_ASAP7_75t_L)
   trial A    15.5  203.9  137.9  429.7 ^ u_estimator.u_solver.projected[106]/QN (SDFHx1_ASAP7_75t_L)

Trial B, the script as committed, routes the nets in the guides that the
database already holds: the flow's global route for the released nets and
the repair's incremental global route for the changed ones. Each released net
then stays on its own layers and corridor. Setup at SS came out equal to the
repair's estimate.

The first run of trial A routed clean and then stopped in the splice, on a
wrong call of the database's supply connection (``globalConnect`` takes two
arguments), and left no database. That call was corrected before the runs
below.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, reroute from the guides
     - trial A, scratch global route
     - trial B, database guides
   * - nets routed
     - 84,917
     - 116
     - 116
   * - router violations at the end
     - 0
     - 0
     - 0
   * - open nets
     - not checked
     - 0
     - 0
   * - wire of the routed nets
     - 551,092 um (block)
     - 3,582 um
     - 3,560 um
   * - route wall time
     - 49.5 min (6 + 43.5), 8 threads
     - 16.9 min, 3 threads
     - 15.3 min, 3 threads
   * - route peak memory
     - 33.5 GB
     - 12.6 GB
     - 11.9 GB
   * - setup at SS after extraction (repair estimate +25.1 ps)
     - -1.7 ps
     - +13.7 ps
     - +25.1 ps
   * - setup at TT / FF
     - +140.4 / +180.1 ps
     - +139.5 / +180.0 ps
     - +139.5 / +180.0 ps
   * - hold at SS / TT / FF
     - +17.9 / +12.0 / +8.0 ps
     - +18.4 / +12.5 / +8.4 ps
     - +18.4 / +12.5 / +8.4 ps
   * - slew and load violations
     - 0
     - 0
     - 0
   * - nearest routed shape to a clock net with a rule
     - not measured
     - 408 nm (rule 36 nm, M3)
     - 265 nm (rule 48 nm, M5)

In trial B the router's pin access over the whole die took 3.8 minutes and
its first two passes 4.2 and 4.7 minutes, and reading both databases,
finding the changes, holding the other nets and splicing took the other 4.8
minutes. The figures of release 1.1 come from its logs and ``eco.txt``.

The round through make
----------------------

The whole func round then ran through ``make`` on a copy of the input alone
(``6_2_detail_route.odb`` with its stamp held as made), at 3 threads under
the cap: extraction, leakage swaps and repair, route, spacing check and
timing after extraction. The repair gave the release build's figures again
(8 buffers, +25.1 ps at SS), and the round's report ends:

.. code-block:: text

   func route window violations 0 opens 0 wall_s 969
   func ndr closest: _009385_ to clknet_1_1_0_core_clk_registers on M5, 265 nm against a rule spacing of 48 nm
   func ndr PASS ndr-spacing: no routed shape lies under a non-default rule's spacing
   func route used window
   func route cost 6_3_eco_func_route_window status ok peak_gb 11.85 wall_s 971 cap_gb 22 threads 3
   func after SS setup_wns_ps 25.1 hold_wns_ps 18.4
   func after TT setup_wns_ps 139.5 hold_wns_ps 12.5
   func after FF setup_wns_ps 180.0 hold_wns_ps 8.4

The round took 30.3 minutes (extraction 2.0, repair 9.6, route 16.2,
timing 2.5), where release 1.1's took 60 minutes at eight threads.

First closing round
-------------------

The route then ran on release 1.1's first closing round, whose repair had
added 2 buffers and resized 15 cells, against that round's input (1.1's
``6_3_eco_func.odb``). Fourteen of the 15 were threshold swaps, which keep
their wires, and one changed its footprint. The first attempt stopped before
routing, since 1.1's repair had cleared the wires of the 51 nets on the 15
cells and the script held nets with pins and no wire for an error. Such a
net is now routed as a changed one, which gave 53 changed nets (50 of them
listed only for having no wire), 3 windows, 44 released nets and one clock
net held in a window.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, reroute from the guides
     - route of the changed nets
   * - nets routed
     - 84,881
     - 97
   * - router violations, open nets
     - 0, not checked
     - 0, 0
   * - route wall time, peak
     - 55 min (11.5 + 43.6), 34.0 GB at 8 threads
     - 11.2 min, 8.0 GB at 3 threads
   * - setup at SS after extraction (repair estimate +18.4 ps)
     - +10.6 ps
     - +18.4 ps
   * - hold at FF
     - +7.5 ps
     - +8.0 ps
   * - nearest routed shape to a clock net with a rule
     - not measured
     - 97 nm (rule 36 nm, M2)

Spacing check
-------------

``scripts/ndr_spacing.py`` measures every routing-layer shape of the routed
nets against the shapes of the 20 clock nets that carry a non-default rule,
on the same layer. On trial B:

.. code-block:: text

   routed nets 116, routing-layer shapes 15954; nets with a non-default rule 20
   closest: _009385_ to clknet_1_1_0_core_clk_registers on M5, 265 nm against a rule spacing of 48 nm
   PASS ndr-spacing: no routed shape lies under a non-default rule's spacing

``make test-ndr-spacing`` on a copy of trial B's database whose rules ask for
1 um failed as it must:

.. code-block:: text

   FAIL ndr-spacing: 211 routed shapes lie under a non-default rule's spacing
   test-ndr-spacing: the check failed the spoiled rules

On release 1.2's change the script gives the same figure as release 1.2's own check, 298
nm from ``clknet_0_core_clk_registers`` against 36 nm.

Not run
-------

The reroute from the guides, which stays the round's fallback, was not run
here, since at this size it needs about 34 GB. No DRC beyond the router's own
count was run on the spliced database: the router checked the new wires
against every held shape, and sign-off's drc on ASAP7 checks sampled windows
of a streamed GDS. Antennas, the closing rounds and the shift round were not
run on the result, and no route of the 12-lag block exists yet.
