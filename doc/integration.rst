Barwing-XTP integration notes
=============================

Barwing-XTP is a hard block with one instance in the SoC. It sits beside the
read-channel AFE, takes the three reader lanes on its west edge and the decision
stream from the detector on its north edge, and sends offset estimates to the
servo controller from its east edge. Resets and scan enter on its south edge,
and its southwest corner is left empty for the channel's sample PLL. The ports
and their behavior are given in "Barwing-XTP interface", and the design in
"Barwing-XTP specification".

Configurations and cell name
----------------------------

The block is built in two configurations from the same sources, which differ
in the number of lags per reader-track pair ("Barwing-XTP specification",
Section Derivative barwing_xtp12).

.. list-table::
   :header-rows: 1

   * - level
     - lags
     - macros
     - built from
     - views
   * - ``barwing_xtp``
     - 6
     - 9 fakeram_256x128, 6 fakeregfile_128x64
     - the commits of releases 1.0 to 1.2
     - ``views/`` and ``views/1.2/`` of those commits
   * - ``barwing_xtp12``
     - 12
     - 18 fakeram_256x128, 6 fakeregfile_128x64
     - main
     - ``views/barwing_xtp12/``

Both configurations carry the cell name ``barwing_xtp`` in their GDS, LEF and
Liberty views, because the top module keeps its name in both. The two cells
differ in outline, pins' positions and timing arcs, so a chip library or a
GDS merge must hold exactly one configuration of the cell. The views of each
configuration carry the level name in their file names and folder
(``barwing_xtp12.lef``, ``barwing_xtp12_SS.lib`` and so on), so that the
configuration can be told from the file. The ID register tells them apart in
silicon (0x7B06 and 0x7B0C, "Barwing-XTP interface", Section Registers).

Every figure below names the run whose routed, extracted database it was
measured on. These notes are those of release 1.2 (commit ``a880232``,
figures of candidate run 26, which release run 29 rebuilt exactly). Release
1.2 adds the reader mask (``READER_MASK``, "Barwing-XTP interface", Section
Registers) to release 1.1 as a metal-only change of its final database
("Barwing-XTP specification", Section Reader mask). Every cell of release 1.1
keeps its place, 56 spare cells take the new logic, and only wires and vias
of M1 to M4 change, so the outline, pins, supply grid and clock trees are
those of release 1.1. Run 26 made the change on release run 25's database of
release 1.1; release run 29 built commit ``a880232`` from a clean checkout
in an empty build folder, rebuilt every database and view of runs 25 and 26
exactly, and signed it off, so each figure of run 26 is also run 29's. Each section gives release 1.2's figures beside release 1.1's,
or says that they are unchanged.

The figures of release 1.1 come from run 24, which built the release 1.1
design (flow of commit ``da10720``) from a clean checkout and wrote the views
in ``views/``. Release 1.1 is commit ``ec21baf``: its release run, run 25,
built that commit from a clean checkout in an empty build folder and rebuilt
every database and view of run 24 exactly, so each figure of run 24 is also
run 25's. Release 1.0 (commit ``f7c47b3``, runs 20 and 21) keeps its own
notes in that commit; where a figure of 1.1 differs from 1.0's in a
way that the SoC must follow, the section gives both.

Outline and keep-out
--------------------

The outline was fixed at RTL freeze and is the same in every run. Coordinates
are in um from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - region
     - lower left
     - upper right
     - note
   * - outline
     - 0, 0
     - 295.920, 184.950
     - 54,730.4 um2, rectangle of 1.6:1
   * - standard cell rows
     - 2.160, 2.160
     - 293.760, 182.790
     - rows stop at the keep-out and at the macro halos
   * - keep-out
     - 0, 0
     - 59.184, 55.620
     - 20% of the width and 30% of the height, rounded up to the site and row
       grid (run 24 database and floorplan report, as in release 1.0)

The block has no cell, wire, pin or supply strap in the keep-out on any layer.
Its database holds a placement blockage and an obstruction on every routing
and cut layer there. The LEF leaves the keep-out unobstructed on every layer,
so the SoC can place the sample PLL inside the block's rectangle, and its
wiring leaves the keep-out to the west or the south. The block uses no layer
above M7, and the LEF has no obstruction on M8 or M9, which are free over the
whole block. Release 1.2 has the same outline, keep-out and obstructions.

Pins
----

Signal pins are 0.288 um deep and 0.024 um wide, on M4 on the west and east
edges and on M5 on the north and south edges. The positions are pin centers
along the edge, from the LEF of run 24, which equals release 1.0's but for
its first line. The LEF of release 1.2 (run 26) also equals release 1.1's but
for its first line.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - from (um)
     - to (um)
   * - west, south to north (y)
     - ``afe_run``
     - M4
     - 56.700
     - 56.700
   * - west
     - ``rd2_data[0]`` to ``[7]``, ``rd2_clk`` at 80.844,
       ``rd2_data[8]`` to ``[15]``
     - M4
     - 63.276
     - 98.364
   * - west
     - ``rd1_data[0]`` to ``[7]``, ``rd1_clk`` at 122.508,
       ``rd1_data[8]`` to ``[15]``
     - M4
     - 104.940
     - 140.028
   * - west
     - ``rd0_data[0]`` to ``[7]``, ``rd0_clk`` at 164.172,
       ``rd0_data[8]`` to ``[15]``
     - M4
     - 146.604
     - 181.692
   * - north, west to east (x)
     - ``det_ready``, ``det_valid``, ``det_data[0]`` to ``[7]``,
       ``core_clk`` at 153.084, ``det_data[8]`` to ``[15]``
     - M5
     - 101.916
     - 193.980
   * - east, south to north (y)
     - ``srv_data[0]`` to ``[31]``, ``srv_valid``, ``srv_ready``
     - M4
     - 87.564
     - 181.356
   * - south, west to east (x)
     - ``rd0_rst_n``, ``rd1_rst_n``, ``rd2_rst_n``, ``scan_in[8]``,
       ``scan_out[8]``, ``scan_in[9]``
     - M5
     - 81.084
     - 89.676
   * - south
     - ``scan_out[9]``, ``scan_in[10]``, ``scan_out[10]``, ``scan_mode``,
       ``scan_en``, ``core_rst_n``
     - M5
     - 131.340
     - 139.980
   * - south
     - ``scan_in[N]``, ``scan_out[N]`` for N = 0 to 2
     - M5
     - 181.596
     - 190.236
   * - south
     - ``scan_in[N]``, ``scan_out[N]`` for N = 3 to 5
     - M5
     - 231.852
     - 240.444
   * - south
     - ``scan_in[N]``, ``scan_out[N]`` for N = 6 and 7
     - M5
     - 282.540
     - 290.316

The south pins lie in the channels between the history macros. Each lane's 16
data pins and its clock pin must be driven and routed as a matched group up to
the block's pins, since the block matches clock and data only from its pins to
its capture flops.

Supply
------

The block has one supply. Its supply pins are vertical M7 straps, which the
SoC grid meets from M8 with V7 vias.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - first strap at x (um)
     - pitch (um)
     - width (um)
     - y (um)
   * - ``VSS``
     - M7
     - 27
     - 3.888
     - 10.800
     - 0.544
     - 2.151 to 182.799
   * - ``VDD``
     - M7
     - 27
     - 4.688
     - 10.800
     - 0.544
     - 2.151 to 182.799

The six straps of each net west of x = 59.184 start at y = 55.692, north of the
keep-out. Inside the block the grid has M1 and M2 rails on every row, M5
straps 0.12 um wide every 2.7 um, M6 straps 0.288 um wide every 5.4 um and the
M7 straps, and the macros are reached from the M5 straps over their M4 supply
bars.

.. list-table:: Power and static IR drop, TT (0.70 V)
   :header-rows: 1

   * - figure
     - release 1.1 (run 24)
     - release 1.2 (run 26)
   * - power at the sustained workload
     - 104.5 mW (release 1.0: 147.4 mW)
     - 104.5 mW
   * - worst static drop on ``VDD``, from the M7 straps
     - 4.84 mV (0.69%), at an aligner macro
     - 4.84 mV (0.69%), at the same aligner macro
   * - worst static drop on ``VSS``, from the M7 straps
     - 4.63 mV (0.66%), at the same macro
     - 4.63 mV (0.66%), at the same macro

The drop counts 4 mW for each of the nine fakeram_256x128 macros and 3 mW for
each of the six fakeregfile_128x64 macros on top of their Liberty power. In
release 1.1 each macro's clock is gated by its enables, and the Liberty
power of the macros falls from 58.5 mW to 20.1 mW; that saving rests on the
macros' typical-only Liberty views, which charge the clock pin's energy on
every edge, and is an estimate. The specification allows 3% on each
rail, and that is the block's own share, measured from its M7 straps. The SoC's
drop to those straps adds to it, so the SoC budget must hold the sum.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement at the boundary
   * - ``core_clk``
     - 1.0 GHz from the SoC clock generator, and 100 MHz in ``shift``. It must
       run whenever a reset is released and throughout every reset.
   * - ``rd0_clk`` to ``rd2_clk``
     - forwarded by the AFE at 500 to 800 MHz with their data, and timed at
       800 MHz. In ``shift`` the SoC must drive each of them at 100 MHz from
       the tester.

The SoC balances ``core_clk`` to the detector and servo blocks against the
block's insertion delay. The specification allows at most 350 ps at SS.

.. list-table:: core_clk insertion, run 24
   :header-rows: 1

   * - corner
     - earliest sink (ps)
     - latest sink (ps)
     - skew (ps)
     - clock tree path of the timing model, min and max (ps)
   * - SS
     - 234.2
     - 306.6
     - 72.4
     - 203.2, 277.7
   * - TT
     - not measured
     - not measured
     - not measured
     - 158.8, 217.0
   * - FF
     - 152.8
     - 203.0
     - 50.2
     - 134.7, 186.5

The first three columns come from the clock tree check of the routed block,
which runs at SS and FF only. It uses late analysis with 5% OCV over every
register and SRAM clock pin (clock gates excluded), with the
``BUFx2_ASAP7_75t_R`` driver of the constraints at the pin. The timing model
counts from the pin itself, with an ideal edge and no derate, and its minimum is
the earliest sink in early analysis. The driver adds 15.0 ps to the latest sink
at SS and 7.2 ps at FF (``make model-compare``, run 24).

Release 1.1 changes the tree: each SRAM is clocked through a clock gate, and
the gates are balanced about 40 ps ahead of the flops at SS, since every
SRAM input needs hold margin. The earliest sink is therefore an aligner
SRAM's clock pin at both corners (``rclk``), and the model's minimum clock
tree path ends there, so it rests on the SRAM's typical-only Liberty view
for the pin's load and is an estimate. The latest sink is a register at both
corners. Against release 1.0 (run 20), the latest sink comes 24.5 ps earlier
at SS (331.1 to 306.6 ps) and 27.5 ps earlier at FF (230.5 to 203.0 ps),
and the model's clock tree path moves from 235.2 and 301.0 ps to 203.2 and
277.7 ps at SS, from 187.7 and 243.0 ps to 158.8 and 217.0 ps at TT, and
from 161.4 and 212.7 ps to 134.7 and 186.5 ps at FF. The skew grows from
59.4 to 72.4 ps at SS and from 47.3 to 50.2 ps at FF, within the 80 ps of
the specification. The SoC balances the detector and servo blocks against
the release 1.1 views.

Release 1.2 keeps the tree of release 1.1. Its seven flops are spare flops
that were already sinks on their leaves, so the clock tree check of run 26
counts the same 11,295 sinks and reads the same earliest sink, latest sink
and skew at SS and FF as the table. The clock tree paths of the release 1.2
model move by less than 0.1 ps at every corner.

Lane contract
-------------

Lane data at the pins is center-aligned on both edges of its forwarded clock,
valid from 210 ps before to 210 ps after each edge (input delay 0.210 ns
minimum and 0.415 ns maximum at 800 MHz). Each lane is captured by 32 flops
beside its pins, one clock buffer from the lane clock pin, and the lane FIFOs
absorb the skew between lanes. The clock-to-data skew at the capture flops is
held within +/-60 ps. The figures of each lane at SS and FF are given in
"Barwing-XTP lane capture report", which is generated from the routed block.

.. list-table:: Lane capture, run 24, worst of the three lanes
   :header-rows: 1

   * - corner
     - setup slack (ps)
     - hold slack (ps)
     - clock-to-data skew (ps)
   * - SS
     - 172.4
     - 150.0
     - 13.5 to 30.6
   * - FF
     - 180.0
     - 169.5
     - 10.1 to 18.9

The lane capture report of release 1.2 (run 26) gives the same figures for
every lane at both corners, since the change routes no lane net.

Port timing
-----------

The figures below are the time used outside the block, as the constraints of
each mode state them. For the decision, servo and ``afe_run`` ports they count
from the mean arrival of ``core_clk`` at the port registers, and for the lanes
from the lane clock pin. Every port is timed with a ``BUFx2_ASAP7_75t_R``
driver and a 3 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``rdN_data[15:0]``
     - ``rdN_clk``, both edges, against the clock pin
     - the data window of the lane contract
   * - ``det_data[15:0]``, ``det_valid`` in, ``det_ready`` out
     - ``core_clk``
     - 450 ps
   * - ``srv_data[31:0]``, ``srv_valid`` out, ``srv_ready`` in
     - ``core_clk``
     - 550 ps, since the servo controller is across the die
   * - ``afe_run`` out
     - ``core_clk``
     - 40% of the period, 400 ps
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - the chain's own clock in ``shift``
     - 40% of the period, 4 ns

``core_rst_n`` reaches ``det_ready`` and ``srv_valid`` through one gate each,
so that both fall within a gate delay of the reset. These are the only paths
from an input to an output. They act only on assertion and are asynchronous, so
the SoC must not time them as paths of ``core_clk``.

Timing model against the block
------------------------------

The Liberty models are written from the routed, extracted block, one corner in
each session, in functional mode with ``scan_en`` left free so that they also
carry the scan ports. Their arcs count from the pins, with an ideal input edge,
no derate and no clock uncertainty, and each clock-to-output table is indexed by
the load outside the block. The SoC applies its own uncertainty and derates to
them.

``make model-compare`` times the block itself at each corner and compares it
with the model's worst arc of each port group. Timed in the model's own
conditions, the block agrees with every check arc exactly and with every
clock-to-output arc read at 3 fF within 0.8 ps (run 24, every corner). The table gives the model's worst arc and, as the
difference, what the block's own timing adds with the 5% OCV of the
specification and the ``BUFx2_ASAP7_75t_R`` driver at the data pins, still
counted from the pins. For an early clock-to-output row the difference is the
block's early delay less the model's arc for the same output edge.

The table is that of release 1.1. For release 1.2, ``make model-compare``
(run 26) finds the same agreement, every check arc exactly and every
clock-to-output arc within 0.8 ps, and every figure of the table within 1.0
ps. The largest changes are on the setup arc of the decision ports, whose
model grows from 185.9 to 186.7 ps at SS (difference +38.2 ps) and from
94.3 to 95.3 ps at TT (difference +27.3 ps), and on the setup arc of
``scan_en`` at SS, whose difference grows from +45.4 to +45.9 ps.

.. list-table:: Model arcs (ps) and the block's difference (ps), run 24
   :header-rows: 1

   * - ports
     - arc
     - clock
     - SS
     - difference
     - TT
     - difference
     - FF
     - difference
   * - ``rd0_data``
     - setup
     - ``rd0_clk``
     - 16.2
     - +8.4
     - 11.6
     - +5.5
     - 6.8
     - +4.1
   * - ``rd0_data``
     - hold
     - ``rd0_clk``
     - 32.9
     - -2.3
     - 26.7
     - -1.2
     - 22.2
     - -0.5
   * - ``rd1_data``
     - setup
     - ``rd1_clk``
     - 15.8
     - +8.0
     - 11.7
     - +5.5
     - 6.8
     - +4.1
   * - ``rd1_data``
     - hold
     - ``rd1_clk``
     - 35.3
     - -2.2
     - 28.9
     - -1.2
     - 23.9
     - -0.5
   * - ``rd2_data``
     - setup
     - ``rd2_clk``
     - 16.1
     - +8.4
     - 11.5
     - +5.5
     - 6.7
     - +4.1
   * - ``rd2_data``
     - hold
     - ``rd2_clk``
     - 32.8
     - -2.3
     - 26.8
     - -1.2
     - 22.3
     - -0.5
   * - ``det_data``, ``det_valid``
     - setup
     - ``core_clk``
     - 185.9
     - +38.9
     - 94.3
     - +27.1
     - 47.2
     - +21.1
   * - ``det_data``, ``det_valid``
     - hold
     - ``core_clk``
     - 153.9
     - +11.7
     - 133.1
     - +10.0
     - 125.5
     - +8.3
   * - ``det_ready``
     - clock to output, late
     - ``core_clk``
     - 478.6
     - +24.7
     - 357.2
     - +18.4
     - 289.2
     - +14.9
   * - ``det_ready``
     - clock to output, early
     - ``core_clk``
     - 478.6
     - -41.5
     - 354.4
     - -29.9
     - 284.4
     - -23.2
   * - ``srv_ready``
     - setup
     - ``core_clk``
     - 88.1
     - +36.8
     - 45.5
     - +27.3
     - 23.7
     - +22.1
   * - ``srv_ready``
     - hold
     - ``core_clk``
     - 124.7
     - +13.1
     - 105.7
     - +10.8
     - 94.8
     - +9.4
   * - ``srv_data``, ``srv_valid``
     - clock to output, late
     - ``core_clk``
     - 566.1
     - +28.9
     - 414.1
     - +21.2
     - 328.8
     - +16.8
   * - ``srv_data``, ``srv_valid``
     - clock to output, early
     - ``core_clk``
     - 566.1
     - -190.2
     - 414.1
     - -131.9
     - 328.8
     - -98.9
   * - ``afe_run``
     - clock to output, late
     - ``core_clk``
     - 545.5
     - +28.1
     - 410.1
     - +21.0
     - 333.5
     - +17.1
   * - ``afe_run``
     - clock to output, early
     - ``core_clk``
     - 541.2
     - -46.5
     - 410.1
     - -34.4
     - 333.5
     - -27.5
   * - ``scan_in``
     - setup
     - ``rd0_clk``
     - 170.3
     - +16.1
     - 130.7
     - +11.6
     - 106.5
     - +9.2
   * - ``scan_in``
     - hold
     - ``core_clk``
     - 187.4
     - +12.6
     - 148.7
     - +10.2
     - 128.4
     - +8.9
   * - ``scan_en``
     - setup
     - ``core_clk``
     - 487.3
     - +45.4
     - 326.0
     - +32.3
     - 241.8
     - +29.4
   * - ``scan_en``
     - hold
     - ``core_clk``
     - 126.9
     - +16.0
     - 105.1
     - +12.6
     - 95.5
     - +10.9
   * - ``scan_out``
     - clock to output, late
     - ``core_clk``
     - 614.7
     - +31.6
     - 443.9
     - +22.8
     - 349.3
     - +17.9
   * - ``scan_out``
     - clock to output, early
     - ``core_clk``
     - 614.7
     - -157.3
     - 443.9
     - -105.7
     - 349.3
     - -77.9
   * - ``core_clk``
     - clock tree path, min
     - from the pin
     - 203.2 (estimate)
     - +0.7
     - 158.8 (estimate)
     - -0.7
     - 134.7 (estimate)
     - -1.3
   * - ``core_clk``
     - clock tree path, max
     - from the pin
     - 277.7
     - +28.9
     - 217.0
     - +20.7
     - 186.5
     - +16.5
   * - ``rd0_clk``
     - clock tree path, min
     - from the pin
     - 26.7
     - +11.3
     - 20.8
     - +7.4
     - 17.9
     - +5.0
   * - ``rd0_clk``
     - clock tree path, max
     - from the pin
     - 181.5
     - +25.8
     - 137.1
     - +17.7
     - 112.8
     - +13.3
   * - ``rd1_clk``
     - clock tree path, min
     - from the pin
     - 27.3
     - +12.0
     - 21.1
     - +7.8
     - 17.9
     - +5.3
   * - ``rd1_clk``
     - clock tree path, max
     - from the pin
     - 152.3
     - +25.1
     - 116.7
     - +17.2
     - 97.0
     - +12.9
   * - ``rd2_clk``
     - clock tree path, min
     - from the pin
     - 26.6
     - +18.2
     - 20.8
     - +11.6
     - 17.8
     - +7.9
   * - ``rd2_clk``
     - clock tree path, max
     - from the pin
     - 176.1
     - +33.3
     - 134.5
     - +22.2
     - 111.8
     - +16.4

The model has these limits, which the SoC must allow for:

- The model carries one clock-to-output arc, the late one, in every view, the
  FF view too. The block's early clock-to-output is earlier by the negative
  difference in the table, up to 190 ps for the servo stream at SS, so hold at
  the receiving block must be checked against the early figure (the model's
  arc plus that difference), not the model alone.
- OCV is not in the arcs. A 5% late derate on the model's clock-to-output arcs
  gives the block's own OCV (the positive difference), but a derate on the check
  arcs does not, since they are data delay less clock latency. The SoC must
  keep the setup and hold differences of the table as margin on the input
  arcs.
- The driver's share of the difference comes from the slower edge of the
  ``BUFx2_ASAP7_75t_R`` at the data pins, 5.5 to 8.6 ps on setup and -4.4
  to -6.6 ps on hold at SS (run 24). The SoC's own drivers replace it.
- The clock tree path rows include the driver at the clock pin, which adds 15.0
  ps to the latest ``core_clk`` sink at SS, since sign-off times the block
  with it.
- The minimum clock tree path of ``core_clk`` ends at an SRAM clock pin and
  is marked as an estimate, since the pin's load comes from the SRAM's
  typical-only Liberty view.
- ``scan_en`` is a static mode pin, held by case analysis in both modes, so
  the block times it in neither mode. Its arcs to the lane clocks cross
  domains, and the model times them as plain checks.
- The model holds the port arcs only. The block's own worst hold slack is
  +8.1 ps at FF in release 1.1 (run 24) and +8.0 ps in release 1.2 (run
  26), in both modes and on paths inside the block, so an SoC that times the
  block flat, with its own clock arrival at ``core_clk`` and its own
  extraction, has that margin and no more for the block's inside.

In run 24's final netlist no input other than a clock reaches an SRAM pin,
and no SRAM output reaches an output port, without a flop between, so no
port arc passes an SRAM (``make sram-trace``, which fails on a database with
such a path, ``make test-sram-trace``). The latest sink of ``core_clk`` is a flop at both
corners; the earliest is an SRAM clock pin, so the model's minimum clock
tree path of ``core_clk`` is the one figure of the model that rests on the
SRAMs' typical-only Liberty. The SRAMs are timed at SS and FF with a 10%
derate, and any figure that rests on them is an estimate.

Resets
------

Each reset is active low and asserted asynchronously, at any time and in any
phase of any clock, for at least 8 ``core_clk`` cycles with ``core_clk``
running. The lane clocks need not run during a reset. Each reset is
synchronized inside the block, so it may be released at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``core_rst_n``
     - ``det_ready`` and ``srv_valid`` fall within a gate delay and stay low
       until after the release. ``afe_run`` falls within 4 cycles, which holds
       every lane clear. ``det_ready`` rises within 4 cycles of the release.
   * - ``rdN_rst_n``
     - lane N's write side is held clear and ``LANE_RESET[N]`` is set while
       the reset is asserted, and a run in progress ends with a status word.
       A start raises ``afe_run`` only once every lane reset is released;
       ``afe_run`` can still rise in the 3 cycles after a lane reset is
       asserted, and the run then ends as an error. The other lanes and the
       decision and servo ports carry on.

No port takes a transfer while the logic behind it is in reset, and a transfer
offered in the first cycle after ``det_ready`` rises again is taken. The
minimum reset lengths and the behavior of each reset are specified in
"Barwing-XTP interface", Section Resets.

AFE contract
------------

The contract with the AFE is given in "Barwing-XTP interface", Section AFE
contract. The block drives ``afe_run``, and the AFE holds the three lane
clocks stopped low while it is low, apart from a stop time of 32 ``core_clk``
cycles. After ``afe_run`` rises the AFE waits at least 8 and at most 1024
cycles and then starts the three clocks together, rising edge first, with
their phases within one lane period. The block holds ``afe_run`` low for at
least 64 cycles between a stop and the next start. A zone change is a stop and
a new start.

A decision word that waits 4096 cycles for its step ends running with
``STEP_TIMEOUT``. The first decision word of a run waits until ``afe_run`` rises, at most 64
cycles after the start, and through the AFE's start delay, so the AFE must
start the lane clocks well within 4,000 cycles of ``afe_run`` rising.

Scan
----

Shift mode is entered with ``scan_mode`` and ``scan_en`` high, and every chain
then shifts at 100 MHz on its own domain's clock. With ``scan_mode`` high the
reset synchronizers pass the reset pins straight through, and each lane reset
pin clears its lane's control flops, which are on no chain, directly: the
tester holds the four reset pins static while the chains shift. In functional
operation the SoC must hold both pins low, since the two modes are set by case
analysis on them.

.. list-table:: Chains, run 24 (scan shift simulation of the final netlist)
   :header-rows: 1

   * - chain (``scan_in``, ``scan_out`` bit)
     - clock
     - flops
     - inverting
   * - 0
     - ``core_clk``
     - 1,430
     - no
   * - 1
     - ``core_clk``
     - 1,401
     - yes
   * - 2
     - ``core_clk``
     - 1,410
     - no
   * - 3, 4, 6, 7
     - ``core_clk``
     - 1,400
     - no
   * - 5
     - ``core_clk``
     - 1,399
     - yes
   * - 8, 9, 10
     - ``rd0_clk``, ``rd1_clk``, ``rd2_clk``
     - 554
     - no

Every scan flop drives its chain from QN, so a chain of odd length inverts. A
lane chain starts with its 16 falling-edge capture flops, and its ``scan_in`` is
timed from the falling edge. The chains never mix clock domains, so the block
has no lockup latches, and a SoC that joins chains of different domains adds its
own. Once the tree is built, each chain keeps its flops but is reordered by
clock leaf, from the latest leaf to the earliest, so that a shift seldom
crosses into a later-clocked flop. Release 1.0's core chains held 1,430,
1,400, 1,409, 1,402, 1,400, 1,399, 1,400 and 1,400 flops, so chain 1 now
inverts and chain 2 no longer does; a SoC test program written for release
1.0 must follow the table above.

Release 1.2 changes no chain. The scan shift simulation of run 26's final
netlist passes every chain with the lengths and inversions of the table.

Apart from the spare flops left unused, the flops below are on no chain, so
a test program neither loads nor unloads them.

.. list-table:: Flops on no chain, release 1.2 (run 26 final netlist)
   :header-rows: 1

   * - flops
     - cell
     - count
     - instances
   * - lane control flops
     - DFFASRHQNx1
     - 42, 14 in each lane
     - ``started``, ``rise_seen`` and ``fall_seen`` of ``g_lane[N].u_lane``,
       and ``settled``, ``overflow_flag``, ``write_binary[3:0]`` and
       ``u_write_sync.d[4:0]`` of its ``u_fifo``
   * - ``READER_MASK`` bits 0, 1 and 2
     - SDFHx1
     - 3
     - ``spare_x3y3_core_flop_0``, ``spare_x5y3_core_flop_0``,
       ``spare_x3y3_core_flop_1``
   * - window masks of readers 0, 1 and 2
     - SDFHx1
     - 3
     - ``spare_x3y2_core_flop_1``, ``spare_x6y3_core_flop_0``,
       ``spare_x5y3_core_flop_1``
   * - registered mask bit of the estimate (``est_unmasked``)
     - SDFHx1
     - 1
     - ``spare_x4y3_core_flop_0``

The lane control flops are cleared asynchronously, and the kit has no scan
flop with an asynchronous clear. The seven flops of release 1.2 are spare
scan flops of release 1.1. They keep their spare names, stay on their
``core_clk`` leaves and keep SE and SI tied low, like the 36 spare flops
left, so the chains of release 1.1 are not cut.

Spare cells
-----------

Release 1.1 carries 446 spare cells for metal-only fixes, all named
``spare_*``: 40 groups of eleven, each of two NAND2x1, two NOR2x1, two
INVx2, two BUFx2, an AO22x1 that serves as a 2:1 multiplexer with a spare
inverter on its select, an ICGx2 and a scan flop (SDFHx1) on a ``core_clk``
leaf, and for each lane clock a rising-edge (SDFHx1) and a falling-edge
(SDFLx1) scan flop on a leaf of that lane's tree. Their inputs are tied low
through a tie cell of each group (43 in all), their outputs are open, the
gates and ties are dont_touch, and no spare flop is on a scan chain. The
groups are shared out over 8 by 5 regions of the core (36.45 by 36.13 um each,
counted from the core's southwest corner) in proportion to the logic cells of
each region.

.. list-table:: Spare cells by region, run 24 (rows from north to south)
   :header-rows: 1

   * - region row
     - x0
     - x1
     - x2
     - x3
     - x4
     - x5
     - x6
     - x7
   * - y4
     - 0
     - 11
     - 22
     - 22
     - 22
     - 22
     - 33
     - 11
   * - y3
     - 11
     - 2
     - 11
     - 22
     - 22
     - 22
     - 22
     - 11
   * - y2
     - 15
     - 11
     - 11
     - 22
     - 22
     - 11
     - 22
     - 11
   * - y1
     - 11
     - 11
     - 11
     - 11
     - 0
     - 0
     - 11
     - 0
   * - y0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The south row holds the history banks and the southwest keep-out, so it gets
no group. The lane spares are in regions x0y2 (four) and x1y3 (two), beside
the lane trees. The positions of every spare are in
``build/backend/reports/spares.txt`` of each run.

Spares used by release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 takes 56 of the 446 spare cells for the reader mask, in six
regions of rows y2 and y3 from x3 to x6: 16 INVx2, 14 NOR2x1, 9 AO22x1, 8
NAND2x1, 7 SDFHx1 and 2 BUFx2. No spare clock gate and no lane spare is
used, and every tie cell stays. The function, place and nets of each spare
used are in ``build/eco/reports/patch_table.txt`` of each run of release
1.2.

.. list-table:: Spare cells used by release 1.2 by region, run 26
   :header-rows: 1

   * - region
     - INVx2
     - NOR2x1
     - AO22x1
     - NAND2x1
     - SDFHx1
     - BUFx2
     - all
   * - x3y3
     - 4
     - 4
     - 2
     - 4
     - 2
     - 0
     - 16
   * - x4y3
     - 2
     - 4
     - 2
     - 1
     - 1
     - 0
     - 10
   * - x5y3
     - 4
     - 2
     - 2
     - 0
     - 2
     - 0
     - 10
   * - x6y3
     - 3
     - 0
     - 2
     - 0
     - 1
     - 0
     - 6
   * - x3y2
     - 3
     - 3
     - 1
     - 1
     - 1
     - 2
     - 11
   * - x5y2
     - 0
     - 1
     - 0
     - 2
     - 0
     - 0
     - 3
   * - all
     - 16
     - 14
     - 9
     - 8
     - 7
     - 2
     - 56

The 390 spares left are 78 BUFx2, 72 NAND2x1, 66 NOR2x1, 64 INVx2, 40
ICGx2, 36 SDFHx1 (33 on ``core_clk`` leaves and 3 on the lane trees), 31
AO22x1 and 3 SDFLx1. Region x4y2 keeps all 22 of its spares. In the routed
trials of release 1.2 the route with release 1.1's wiring held gave shorts
at the output pins of its two groups, which lie under the M2 wires of the
correlator's pair clock. A later metal change should take its spares from
other regions.

.. list-table:: Spare cells left by region, release 1.2, run 26 (rows from north to south)
   :header-rows: 1

   * - region row
     - x0
     - x1
     - x2
     - x3
     - x4
     - x5
     - x6
     - x7
   * - y4
     - 0
     - 11
     - 22
     - 22
     - 22
     - 22
     - 33
     - 11
   * - y3
     - 11
     - 2
     - 11
     - 6
     - 12
     - 12
     - 16
     - 11
   * - y2
     - 15
     - 11
     - 11
     - 11
     - 22
     - 8
     - 22
     - 11
   * - y1
     - 11
     - 11
     - 11
     - 11
     - 0
     - 0
     - 11
     - 0
   * - y0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0


Paths of the reader mask
~~~~~~~~~~~~~~~~~~~~~~~~

The reader mask adds five groups of paths, all inside the block and on
``core_clk``. ``make eco-paths`` times the worst path through the driver of
each routed patch net, setup at SS and hold at FF in the functional mode, on
the final databases of both releases. Of the 88 nets, the 56 new ones are
grouped below by the path that they serve, and the 21 nets of release 1.1
that gain or lose a pin are listed one by one. The 11 tie nets of the spare
groups used carry constants and are untimed.

.. list-table:: New paths of release 1.2, run 26 (``make eco-paths``), worst of each group
   :header-rows: 1

   * - path
     - new nets
     - setup at SS (ps)
     - endpoint
     - hold at FF (ps)
     - endpoint
   * - register write into the ``READER_MASK`` flops (core reset, decode of 0x08, write strobe, next values)
     - 13
     - +23.1
     - ``spare_x5y3_core_flop_0/D`` (``READER_MASK`` bit 1)
     - +61.2
     - ``spare_x3y3_core_flop_0/D`` (``READER_MASK`` bit 0)
   * - window-end capture into the window masks (``READER_MASK`` outputs, window-end strobe, reader decode, load strobes, next values)
     - 20
     - +294.8
     - ``spare_x5y3_core_flop_1/D`` (window mask 2)
     - +42.7
     - ``spare_x3y2_core_flop_1/D`` (window mask 0)
   * - select into the registered bit (window mask outputs and buffer, reader field, multiplexers)
     - 8
     - +398.6
     - ``spare_x4y3_core_flop_0/D`` (``est_unmasked``)
     - +42.7
     - ``spare_x3y2_core_flop_1/D`` (window mask 0)
   * - gate on ``est_valid`` ahead of the buffer that drives the servo stream's loads (``est_unmasked``, inverse of ``est_offered``)
     - 2
     - +70.7
     - ``u_servo_out.g_entry[5].data[16]/D``
     - +120.0
     - ``u_servo_out.g_entry[4].data[31]/D``
   * - read of 0x08 into the response flops ``rsp_word[2:0]`` (decode, read strobe, mask bits, next values)
     - 13
     - +30.5
     - ``rsp_word[1]/D``
     - +59.5
     - ``rsp_word[2]/D``

The worst new setup path, +23.1 ps at SS, is the register write into
``READER_MASK`` bit 1, whose flop is in region x5y3, about 57 um east of the
write decode in region x3y3. The worst new hold path, +42.7 ps at FF, is the
hold loop of window mask 0 from its own output back to its D input.

.. list-table:: Nets of release 1.1 touched by release 1.2, run 26 (``make eco-paths``), worst path through the driver (ps)
   :header-rows: 1

   * - net
     - function
     - setup at SS, 1.1
     - setup at SS, 1.2
     - hold at FF, 1.1
     - hold at FF, 1.2
   * - ``_048591_``
     - data word at the head
     - +150.3
     - +105.8
     - +71.3
     - +90.6
   * - ``_058388_``
     - register read
     - +357.7
     - +130.1
     - +115.4
     - +134.5
   * - ``_048599_``
     - address bits 7:4 zero
     - +229.5
     - +77.1
     - +83.5
     - +89.8
   * - ``_058422_``
     - address bits 1:0 zero
     - +248.4
     - +23.1
     - +118.5
     - +126.6
   * - ``_002811_``
     - write address bit 3, inverse
     - +153.3
     - +111.4
     - +19.9
     - +30.4
   * - ``_002810_``
     - write address bit 2, inverse
     - +88.6
     - +59.9
     - +24.1
     - +32.9
   * - ``_002184_``
     - head bit 3, inverse
     - +231.9
     - +58.7
     - +40.7
     - +60.7
   * - ``_002183_``
     - head bit 2 and register data bit 2, inverse
     - +245.8
     - +91.3
     - +10.5
     - +27.7
   * - ``_002181_``
     - register data bit 0, inverse
     - +130.6
     - +88.5
     - +22.9
     - +37.9
   * - ``_002182_``
     - register data bit 1, inverse
     - +91.4
     - +23.1
     - +36.9
     - +52.6
   * - ``net3380``
     - core reset, inverse
     - +165.9
     - +162.2
     - +65.8
     - +68.9
   * - ``u_estimator.u_config_gate.enable``
     - window-end strobe
     - +714.9
     - +339.9
     - +52.3
     - +63.5
   * - ``_053060_``
     - ``next_reader[0]``
     - +686.0
     - +498.9
     - +65.0
     - +119.5
   * - ``_001142_``
     - ``next_reader[0]``, inverse
     - +581.8
     - +485.5
     - +27.9
     - +51.1
   * - ``_074902_``
     - ``next_reader[1]``
     - +711.9
     - +294.8
     - +80.9
     - +142.4
   * - ``_013973_``
     - ``est_valid``, inverse (moved from the servo buffer)
     - +69.3
     - +70.7
     - +32.5
     - +31.7
   * - ``net5183``
     - ``est_word[28]``, inverse
     - +581.0
     - +398.6
     - +58.9
     - +62.9
   * - ``net5182``
     - ``est_word[29]``, inverse
     - +672.8
     - +554.4
     - +28.8
     - +33.8
   * - ``_017097_``
     - next value of ``rsp_word[0]`` (moved)
     - +287.3
     - +59.5
     - +38.1
     - +93.5
   * - ``_017096_``
     - next value of ``rsp_word[1]`` (moved)
     - +268.8
     - +58.7
     - +32.1
     - +91.4
   * - ``_017095_``
     - next value of ``rsp_word[2]`` (moved)
     - +248.4
     - +127.9
     - +31.8
     - +59.5

Each tapped net of release 1.1 now also drives a new path, so its worst
setup slack at SS becomes that of the new path where that is lower, down to
+23.1 ps on the decode of address bits 1:0 and on register data bit 1. Hold
at FF rises on every touched net but ``_013973_``, whose worst hold falls by
0.8 ps to +31.7 ps. Every path of the reader mask keeps the margins of the
specification, +15 ps of setup at SS and +6 ps of hold at FF. The block's
worst paths are still paths of release 1.1, with +15.2 ps of setup at SS
and +8.0 ps of hold at FF in both modes (run 26 sign-off, against +15.4 ps
and +8.1 ps in run 24).
Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - LEF
     - ``views/barwing_xtp.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` on M7, and obstructions on
       M1 to M7 and the threshold-voltage layers, outside the keep-out
   * - Liberty
     - ``views/barwing_xtp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - SDC
     - ``views/barwing_xtp_func.sdc``, ``views/barwing_xtp_shift.sdc``
     - the constraints of each mode with every value resolved, reading no
       other file
   * - GDS
     - ``build/backend/6_final.gds``
     - routed layout on the ASAP7 layers up to M7. The kit has no layout for
       the two SRAM macros, so they appear as references by name.
   * - netlist
     - ``build/backend/views/barwing_xtp.v``
     - gate-level Verilog after scan insertion and every ECO, with the SRAM
       macros as instances
   * - SPEF
     - ``build/backend/views/barwing_xtp.spef``
     - parasitics of the routed block, from the kit's one RC set
   * - lane report
     - "Barwing-XTP lane capture report"
     - capture slack and clock-to-data skew of each lane at SS and FF

``make views`` builds the LEF, Liberty, SDC, netlist and SPEF from the final
database (``build/backend/6_final.odb`` and its SPEF), and ``make gds`` the
GDS. ``make views-commit`` copies the LEF, the three Liberty files and the
two SDC files into ``views/``, and the first line of each names the make
target, the database and the run (``VIEW_RUN``, run 24 for the committed
views). ``make model-compare RUN=...`` writes the
comparison above to ``build/backend/reports/model_compare.txt``, and ``make
lane-doc RUN=...`` the lane capture report. GDS, netlist and SPEF are rebuilt,
never committed.

The SDC files keep the driver and load of the specification
(``BUFx2_ASAP7_75t_R``, 3 fF). The Liberty models are written without them,
since the model would count the driver into every arc. The reference pins of
the port budgets are resolved once, for SS and FF together, while sign-off
resolves them at each corner, so a port figure timed from these files can
differ from sign-off's by about 1 ps. In run 14 the functional setup slack at
SS is 7.2 ps from either, and the hold slack 12.0 ps from the SDC view against
10.8 ps.

Release 1.2 has views of its own, built in the same way from its final
database (``build/eco/6_final.odb`` and its SPEF) by ``make eco-views`` into
``build/eco/views/``. ``make eco-views-commit`` copies the LEF, the three
Liberty files and the two SDC files into ``views/1.2/``, and the first line
of each names the database and run 26 (``ECO_VIEW_RUN``). The GDS of release
1.2 is ``build/eco/6_final.gds``, streamed from its DEF as release 1.1's is,
and its netlist and SPEF are ``build/eco/views/barwing_xtp.v`` and
``build/eco/views/barwing_xtp.spef``. Against the views of release 1.1, those
of run 26 differ as follows:

- The LEF and the shift SDC are equal but for their first line.
- The functional SDC differs only in the reference pin of the ``core_clk``
  port budgets, the register nearest the mean clock arrival, which moves
  from ``accumulator[4]`` to ``accumulator[5]`` of the same correlator lag
  (142 lines).
- No Liberty arc moves by more than 2.5 ps at SS, 1.0 ps at TT and 0.7 ps at
  FF. The largest change is the setup arc of ``det_valid`` at SS, whose
  falling edge grows from 184.2 to 186.7 ps, so the worst setup arc of the
  decision ports at SS is 186.7 ps in place of 185.9 ps. The clock tree
  paths of ``core_clk`` move by less than 0.1 ps.

``make eco-layers`` compares the GDS of release 1.2 with release 1.1's shape
by shape, flat at the top cell, with shapes counted unmerged. In run 26 seven
layers change, from M1 to M4. The M1 shapes are the landing pads of the V1
vias, since the patch nets are routed on M2 to M4. M5 and above, V4 and above
and every base layer are unchanged, so release 1.2 needs new masks for M1, V1,
M2, V2, M3, V3 and M4 alone.

.. list-table:: GDS layers changed against release 1.1, run 26
   :header-rows: 1

   * - layer
     - GDS layer
     - shapes removed
     - shapes added
     - area removed (um2)
     - area added (um2)
   * - M1
     - 19/0
     - 159
     - 210
     - 0.063
     - 0.083
   * - V1
     - 21/0
     - 159
     - 210
     - 0.052
     - 0.068
   * - M2
     - 20/0
     - 997
     - 2,647
     - 3.065
     - 10.093
   * - V2
     - 25/0
     - 401
     - 1,474
     - 0.130
     - 0.478
   * - M3
     - 30/0
     - 780
     - 4,189
     - 4.008
     - 16.205
   * - V3
     - 35/0
     - 68
     - 1,231
     - 0.029
     - 0.532
   * - M4
     - 40/0
     - 106
     - 1,860
     - 1.086
     - 24.670

The route of run 26 laid 2,285.8 um of wire on the 88 patch nets (508.9 um
on M2, 813.5 um on M3 and 963.4 um on M4), and ended with no violation and
no open net.
