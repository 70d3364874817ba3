Clock tree at 12 lags
=====================

The derivative's core tree reaches 15,061 register and SRAM clock pins
behind 270 clock gates, 15 of them SRAM gates for the 24 macros, on a die
of 370.224 x 231.390 um. The core clock pin is in the middle of the north
edge, about 100 um from the middle of the registers. All figures below are
from the project's tree check (``scripts/check_clock_tree.tcl``) at SS on
placement parasitics with the clock wires on M5, on run 32's placed
database, unless a row says otherwise.

First tree (run 33)
-------------------

The 6-lag tree design (run record "Clock tree: the designed core tree") was
run unchanged on the derivative. The check read:

.. code-block:: text

   core_clk SS sinks 15061
   earliest 318.1 ps at u_estimator.g_bank[8].u_bank.g_macro[1].u_sram.u_macro/clk
   latest 420.4 ps at u_estimator.g_bank[6].u_bank.g_sum[9].sum[23]/CLK
   skew_ps 102.3 limit 80.0
   FAIL core_clk skew at SS
   insertion_ps 420.4 limit 350.0
   FAIL core_clk insertion delay at SS

Every branch was balanced to the latest, so the latency of each sink less
the delay stages ahead of it shows the tree's own shape. The latest of these
were the correlator's pair gate (411 ps), the register trunk built by the
tree builder (332 to 392 ps) and the correlator's sample gate (355 ps). Three
causes showed in the clock paths:

- The gate tree was grouped from the bottom up, by twelve and then by six at
  the loads' mean, so its upper nets spanned 100 to 230 um. The root net
  alone drove three loads over 163 um, and the first buffers of both the
  gate tree and the register trunk saw 95 to 100 ps of slew at 92 ps.
- The register trunk had seven BUFx12 levels at about 31 ps each, and its
  last level reached leaves 97 um away, with 121 ps of slew at the leaf.
- The pair gate's 216 registers lie in all nine correlator columns (214 by
  106 um). Its cluster tree below the gate took 190 ps, on nets of up to
  233 um and a last hop of 105 um.

Each bank's SRAM gate drove both macros of the pair directly, 73 ps from gate
to pin with 94 ps of slew at SS and 74.5 ps at TT, over the goal of 50 ps.

Designed tree
-------------

The core tree is now built in ``flow/barwing_xtp12/clock.tcl`` alone, and
the tree builder makes only the lane trees. Its parts, from the registers up:

- Leaves of at most 16 registers within 40 um, each a BUFx12, as before.
  The leaves of the ungated registers are grouped by six within 50 um under
  a BUFx16f, which stands where a gate stands on a gated branch.
- A gate drives its leaves directly, as an ICGx5, where they are six or
  fewer within 60 um. A larger group and every SRAM gate drive a BUFx24
  beside the gate, since an ICGx5 takes 58 ps into 46 fF at SS where a
  BUFx24 takes 30.
- A hub buffer (BUFx24) takes the root wire from the pin, and a branch tree
  over the 348 entries (register branches, gates and SRAM gates) is built
  from the top down. A part is cut at the middle of its longer side, into
  two where it spans 320 um or more, four where 160 um or more, and eight
  below, until a net takes at most eight entries within 80 um.
- Each branch buffer is moved from the middle of its loads halfway toward
  its driver.
- The pair and sample gates, whose registers span more than 150 um, hang
  from the highest net within 60 um. Gates with a BUFx24 below them hang one
  level higher than the tree put them, within 50 um. Each SRAM gate is
  first moved 40 um from its BUFx24 toward the hub, so that a net of the
  level above is within reach.
- The balance step is unchanged: a 50 ps window, BUFx4 delay stages and the
  SRAM gates 40 ps ahead.

The variants were built in scratch sessions of the tree alone (without the
spares, the scan reordering and the detailed placement of ``make cts``) and
read by the same check. Each row keeps the changes above it, except where it
says that a change was dropped, and the last two rows are ``make cts``.

.. list-table::
   :header-rows: 1

   * - tree
     - latest sink (ps)
     - set by
   * - first tree (run 33)
     - 420.4
     - sum gate behind six delay stages, pair gate
   * - hub, binary tree from the top down cut at the median, gated trees
       from the top down
     - 410.6
     - sample and pair gates at the tree's ends
   * - BUFx24 behind SRAM gates and large gates, two, four or eight parts
       a net by span, late gates moved up by their measured lateness within
       80 um
     - 366.7
     - correlator columns behind four 45 to 50 ps stages
   * - gates with a BUFx24 put on the net above the last instead
     - 387.4
     - pair gate, 178 ps below its gate
   * - cut at the middle of the longer side instead of the median
     - 428.9
     - pair gate (424.1), every other sink within 331
   * - every entry later than 300 ps moved to an upper net (dropped)
     - 379.2
     - upper nets loaded to eight inputs and 84 ps of slew
   * - pair and sample gates hung near the hub, gates on the net above the
       last dropped
     - 356.4
     - gates with a BUFx24 (solver groups, correlator columns)
   * - nets of twelve entries (dropped)
     - 365.7, 368.2
     - twelve-input nets of 50 ps
   * - gates with a BUFx24 hung one level higher after the build
     - 354.9
     - solver groups next to the hub, reached through the east half
   * - branch buffers a third, half and two thirds of the way toward their
       drivers
     - 341.3, 333.5, 340.5
     - bank 4 fetch gate, correlator columns
   * - balance window 30 ps instead of 50 (dropped)
     - 341.1 (skew 52.1)
     - a padded sample gate branch
   * - ``make cts``, SRAM gates at their macros (run 34)
     - 332.5 (skew 68.6)
     - bank 0 write data
   * - ``make cts``, SRAM gates moved toward the hub (run 35)
     - 334.8 (skew 61.4)
     - bank 5 z register

Splitting at the median put the buffer of each half among its densest
entries, so a path often crossed back over its parent. The middle cut keeps
each part inside its half. A tree balanced by geometry still reaches every
entry through the middle of its half, which cost the solver, 20 um from the
hub, five stages through a buffer 80 um east of it. Pulling each buffer
halfway toward its driver shortened those paths and kept the corners' paths.

Run 34 met both limits but left the SRAM gates, beside their macros at the
die's edges, on nets of the same level as the registers around them. An
SRAM gate and its BUFx24 take as long as a register branch, so only 4 of the
30 macro clock pins came 40 ps or more ahead of the latest register, and
repair inserted 1,370 hold buffers (482 before SRAM inputs, 718 mixed). Run
35 moves each SRAM gate 40 um toward the hub, so that 35 gates, SRAM gates
among them, hang one level higher instead of 24, and 22 of the 30 pins come
40 ps or more ahead. Its check at SS and FF read:

.. code-block:: text

   core_clk SS sinks 15061
   earliest 273.3 ps at u_estimator.g_bank[7].u_bank.g_macro[1].u_sram.u_macro/clk
   latest 334.8 ps at u_estimator.g_bank[5].u_bank.z[0]/CLK
     260 ps      4
     280 ps     77
     300 ps   8831
     320 ps   6149
   skew_ps 61.4 limit 80.0
   insertion_ps 334.8 limit 350.0
   PASS core_clk tree at SS
   core_clk FF sinks 15061
   skew_ps 46.5 limit 80.0
   insertion_ps 237.9 limit 350.0
   PASS core_clk tree at FF

Results
-------

Slew is the worst ``slew_max`` on the core tree at TT and SS on the same
parasitics, read by a scratch script that walks the tree from the clock pin:
at the register and SRAM clock pins, and at the inputs of the tree's own
buffers and gates. Hold buffers are counted by ``scripts/hold_buffers.tcl``
on the repaired database. Setup and hold are the stage logs' own lines after
the tree and after repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 33 (first tree)
     - run 34
     - run 35 (kept)
   * - insertion at SS, FF (ps)
     - 420.4, 288.6
     - 332.5, 237.9
     - 334.8, 237.9
   * - skew at SS, FF (ps)
     - 102.3, 74.8
     - 68.6, 51.8
     - 61.4, 46.5
   * - earliest sink at SS
     - bank 8 macro 1, 318.1 ps
     - bank 7 macro 1, 263.9 ps
     - bank 7 macro 1, 273.3 ps
   * - latest sink at SS
     - bank 6 sum 9, 420.4 ps
     - bank 0 write data, 332.5 ps
     - bank 5 z, 334.8 ps
   * - clock pin slew at TT (SS)
     - 74.5 (100.9) ps, bank 5 macro clock
     - not read
     - 41.4 (58.1) ps, ``bit_window[117]``
   * - slew at tree inputs at TT (SS)
     - 116.8 (121.7) ps, trunk leaf buffer
     - not read
     - 111.4 (113.5) ps, pair gate's first branch buffer
   * - delay stages added by the balance
     - 490
     - 281
     - 248
   * - setup WNS after the tree, SS (TNS)
     - -80.9 ps (-5,776.4 ps)
     - -55.6 ps (-2,187.7 ps)
     - -40.5 ps (-1,561.3 ps)
   * - hold WNS after the tree, SS and FF
     - -22.5, -28.5 ps
     - -22.5, -28.3 ps
     - -22.5, -28.3 ps
   * - hold buffers (scan, SRAM, data, mixed)
     - 591 (197, 85, 144, 165)
     - 1,370 (71, 482, 99, 718)
     - 721 (69, 218, 98, 336)
   * - after repair: setup SS, hold SS, hold FF
     - +20.3, +20.5, +9.2 ps
     - +20.9, +22.1, +9.7 ps
     - +20.0, +16.8, +9.7 ps
   * - cells and cell area after repair
     - 108,183, 16,036.4 um2
     - 108,783, 16,125.4 um2
     - 108,097, 16,055.7 um2
   * - tree stage, wall time and peak memory
     - not recorded
     - 4 min 39 s, 2.60 GB
     - 4 min 46 s, 2.59 GB
   * - repair stage, wall time and peak memory
     - not recorded
     - 2 min 33 s, 2.30 GB
     - 2 min 29 s, 2.30 GB

Both stages ran at four threads under ``/usr/bin/time -v``. The first tree
ran its stages at eight, since the back end's thread count defaulted to 8
where ``FLOW_THREADS`` was unset; it now follows the flow's own setting.

The lane trees and capture branches are built as before. At the tree the
capture flops' clock latency at SS reads 40.9, 33.4 and 37.7 ps for lanes 0
to 2 on both trees, and the FIFO sides' latest 223.2, 198.2 and 215.5 ps
(225.5, 199.3 and 215.6 ps on the first tree).

Open
----

- The insertion is 334.8 ps at SS against the aim of about 320 ps, so 15.2 ps
  of the limit's 350 ps remain for routing. The bulk of the sinks lies at
  300 to 340 ps. In this tree every register is reached through five or six
  stages of 30 to 50 ps, most of them set by M5 wire of 60 to 170 um a net.
  The 6-lag tree read 327.0 ps on this estimate and 306.6 ps routed and
  extracted, but this tree has not been routed.
- Hold buffers are 721 against the first tree's 591, 218 of them before
  SRAM inputs against 85. The macro clock pins come 18 to 62 ps ahead of the
  latest register, and 8 of the 30 less than 40 ps ahead. On the first tree,
  behind a late register tree, they came 57 to 102 ps ahead.
- The pair gate's tree has a buffer input at 111.4 ps of slew at TT, behind
  a 150 um hop. The register and SRAM clock pins meet 50 ps.
- The pair gate's clock comes at 108 ps and its enable register's at 323 ps
  at SS, so the enable path loses 232 ps of setup to skew, as on the first
  tree. Repair closed it to the stage's +20 ps.
- The lane clock-to-data skew, the routed tree and sign-off's own clock
  checks were not run, since the tree has not been routed.
