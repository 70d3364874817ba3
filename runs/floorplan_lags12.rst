Floorplan at 12 lags
====================

The derivative holds 24 macros: 18 fakeram_256x128, two for each history bank,
and the six fakeregfile_128x64 of the aligner. Its outline, sized from the
scan netlist for 54% starting utilization of the core less the keep-out, is
370.224 x 231.390 um with a keep-out of 74.088 x 69.660 um. The lane strip,
the aligner columns, the keep-out, the pin edges and the power grid are those
of ``barwing_xtp``. The 18 history macros (301 um) do not fit one row east of
the keep-out (291.8 um), so two arrangements of the nine bank pairs were
placed and compared. In both, a bank's two macros stand side by side at one
height, ``g_macro[0]`` mirrored (MY) at the west and ``g_macro[1]`` (R0) at
the east, both facing the 23.17 um channel between them, and banks 0 to 4
form a row along the south edge east of the keep-out.

- Plan A (run 30), from the plan. Banks 5 to 8 stand along the north edge,
  from the east end westward, with a 91.4 um gap between banks 6 and 7 for
  the decision pins and the parser, and bank 8 beside the aligner. A band
  58.6 um tall lies between the rows. The servo pins are on the east edge
  between the rows.
- Plan B (run 31). Banks 5 to 8 form a second tier standing on banks 4 to 1,
  4.56 um above them, so that each pair of stacked banks shares one channel
  about 173 um long, open to the north. The north edge is left to the decision
  pins, and a band 54.5 um tall lies north of the tiers.

Pairs turned by 90 degrees along the east edge were not tried. A turned
fakeram_256x128 has its M4 pins on a horizontal edge, inside the macro's M4
obstruction, where only a via from M5 could reach them, and its M4 supply
stripes would run parallel to the M5 straps that tap them.

Both runs placed the same scan netlist (RTL of commit cffcb2f, 106,621 cells
synthesized) with the flow's placement stages, then routed the placed
database globally in a scratch session, which saves nothing: the flow's
layers (M2 to M7) and adjustment (0.25), 50 congestion iterations, setup at
SS on the routed estimate. The plan was selected by ``BANK_PLAN`` in the
flow of commit b579763:

.. code-block:: text

   make FLOW_BUILD=build/barwing_xtp12/flow_a place report congestion image
   BANK_PLAN=B make FLOW_BUILD=build/barwing_xtp12/flow_b place report congestion image

.. list-table::
   :header-rows: 1

   * - figure
     - plan A (run 30)
     - plan B (run 31)
   * - placed cells
     - 105,776
     - 105,499
   * - wire length after detailed placement (HPWL)
     - 595,923 um
     - 643,262 um
   * - wire length, global route
     - 888,795 um
     - 943,418 um
   * - overflow, global route
     - 0
     - 0
   * - usage of M2, M3, M4, M5, M6
     - 29.0%, 23.6%, 14.8%, 3.0%, 9.9%
     - 29.4%, 25.3%, 14.8%, 4.5%, 12.5%
   * - routing cells at 80% of capacity or more, outside macros and keep-out
     - 3.66%
     - 3.68%
   * - routing cells at 95% or more
     - 140
     - 164
   * - setup at SS after placement, WNS and TNS
     - -5.5 ps, -13.4 ps (4 endpoints)
     - -6.9 ps, -13.7 ps (4 endpoints)
   * - setup at SS on the global route, WNS and TNS
     - -50.4 ps, -1,919.9 ps
     - -51.2 ps, -3,121.1 ps
   * - hold at SS after placement
     - +26.9 ps
     - +20.9 ps
   * - global placement, wall time
     - 16 min 30 s
     - 14 min 10 s

The router's congestion report for plan A:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1413273        410023           29.01%             0 /  0 /  0
   M3             1761931        415700           23.59%             0 /  0 /  0
   M4             1394996        205945           14.76%             0 /  0 /  0
   M5             1528228         46051            3.01%             0 /  0 /  0
   M6             1312185        130207            9.92%             0 /  0 /  0
   M7             1318695          1096            0.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 888795 um

.. list-table::
   :header-rows: 0

   * - .. image:: floorplan_lags12_a_placed.png
          :width: 400
     - .. image:: floorplan_lags12_b_placed.png
          :width: 400
   * - .. image:: floorplan_lags12_a_congestion.png
          :width: 400
     - .. image:: floorplan_lags12_b_congestion.png
          :width: 400

The pictures show plan A on the left and plan B on the right, placed above
(LVT green, RVT blue, SLVT red, macros grey, keep-out hatched) and the
global-route congestion map below, where yellow marks routing cells at 80% to
95% of their capacity, orange 95% to 100%, and red overflow (none). The
macros and the keep-out read full and are drawn over the map.

Plan A is kept. Its global route is 5.8% shorter and its placed wire 7.4%
shorter, its total negative slack on the routed estimate is 1.2 ns less, and
it has fewer routing cells at 95% or more. Neither plan overflows, and their
worst setup differs by less than 2 ps. In plan B the solver and the parser
lie in the north band and the west half, which the lower tier's banks reach
only through the joined channels, and its hottest routing cells lie in the
4.56 um slit between the tiers at bank 8. In
plan A each reader's correlator columns lay beside that reader's banks, and
the decision pins stay in the middle of the north edge over the bit history
that feeds all 108 accumulators. The comparison's ``BANK_PLAN`` setting and
plan B's code were then removed from the flow.

In both plans the worst paths at placement are the bit history's fan-out to
the correlator (``bit_window`` to ``term``, 17 cells) and the solver's seed
table, and on the global route the solver's seed table (``norm_shift`` to
``seed_table.seed``) and the history banks' saturation, as in
``barwing_xtp``. No path misses by more than the 50 ps allowed before the
clock tree, so the RTL is unchanged.

Plan A on the committed flow
----------------------------

Run 32 built plan A from an empty build folder with the flow as committed, on
the RTL of commit fa27132 (105,980 cells synthesized). The grid stage warns
that it removed 91 via stacks between M2 and M5, all on three M5 straps that
run along a macro's edge or the edge of its halo (x = 45.906, 64.806 and
153.906 um). The tap stage then reads both supplies connected, and every
macro has M4 to M5 vias on both supplies (``make check``, ``macro_supply``):

.. code-block:: text

   [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (153.9060 um, 11.6100 um) for VDD
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
   * - die, keep-out
     - 370.224 x 231.390 um (85,666.1 um2), 74.088 x 69.660 um
   * - starting utilization, core less keep-out
     - 53.96% (15,250.23 um2 of cells, 26,966.02 um2 of macros)
   * - placed cells, cell area, SLVT share
     - 104,973, 15,459.6 um2, 6.27%
   * - setup at SS after placement, WNS and TNS
     - -3.8 ps, -6.7 ps (3 endpoints)
   * - hold at SS after placement
     - +19.8 ps
   * - lanes' setup at SS
     - +94.7, +108.3 and +90.9 ps
   * - wire length after detailed placement, global route
     - 593,766 um, 883,034 um, no overflow
   * - setup at SS on the global route, WNS and TNS
     - -42.3 ps, -2,233.4 ps
   * - ``make check``
     - every item passed (11 chains, 0 scan flops off them)
   * - ``make test-check``
     - passed: the moved macro fails ``keepout_cells`` and
       ``macro_placement`` (bank 0 faces MY and MY), the netlist grown by
       two banks fails ``utilization`` (61.15%)
   * - ``make test-constraints``
     - passed
   * - ``signoff run signoff/barwing_xtp12.toml --early ... -j 4``
     - SIGNOFF PARTIAL, lock, placement, constrained, sdc and exceptions
       passed, none failed

The worst path after placement is ``bit_window[52]`` to an accumulator term
of reader 1 (-3.8 ps, 17 cells), then the solver's normalization (-2.9 ps).
Placement times the functional mode at SS with scan flops, clock gates, 5%
OCV and the clock uncertainty, with ideal clocks.

.. list-table:: Stages of run 32
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 2 min 0 s
     - 0.63 GB
   * - scan insertion, floorplan, macros, pins, power grid
     - 37 s together
     - 0.59 GB
   * - tap cells
     - 1 min 23 s
     - 1.96 GB
   * - global placement
     - 15 min 5 s
     - 1.92 GB
   * - scan stitch
     - 14 s
     - 0.88 GB
   * - electrical repair
     - 4 min 37 s
     - 1.01 GB
   * - detailed placement with setup repair
     - 1 min 59 s
     - 2.75 GB
   * - global route in a scratch session
     - 50 s
     - 2.14 GB
   * - early sign-off, 4 jobs
     - 1 min 46 s
     - 1.09 GB

Each stage ran at four threads, under ``/usr/bin/time -v``. Every stage's
figure is in runs.csv.

Not checked before routing
--------------------------

Static IR drop is judged by sign-off on the routed block. A scratch analysis
of run 30's placed database (``analyze_power_grid`` at TT, the grid fed over
all its M7 straps, the macros at the specification's 4 and 3 mW, the cells at
a default activity of 0.2 and without a clock tree) read 1.08% on VDD and
1.04% on VSS for 143 mW in all. It is an estimate, and it was not run on the
workload's activity or on extracted wires. The clock trees, hold at FF, the
lane capture skew, the routed timing and the macros' pin access were not
built or checked in these runs.
