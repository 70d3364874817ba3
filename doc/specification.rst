Barwing-XTP specification
=========================

Barwing-XTP estimates the cross-track position of the three readers of a TDMR
head. Each reader's samples are correlated with the written bits of the center
track and of both adjacent tracks. The correlations are summed over windows of
256 samples, the window sums are kept for the last 256 windows as sliding sums,
and a fixed-point recursive least-squares (RLS) solver fits each reader's
sensitivity to the three tracks. The offset of each reader from its track and
the quality of the fit go to the servo controller.

The block is one flat level, ``barwing_xtp``, built in ASAP7 for a 1.0 GHz core
clock. It contains 15 SRAM macros and, in release 1.1, 83,761 placed cells
(run 24), 489 of them spare cells and their ties, which is 68% over the
requirements' estimate of about 50,000 cells (release 1.0: 88,566, 77% over;
see Size). Its ports,
registers, packets, output words, resets and exact arithmetic are given in
"Barwing-XTP interface" and are not repeated here. The sizing parameter
``LAGS`` is 6, chosen from the first synthesis count as described under
"Sizing parameter LAGS". The derivative ``barwing_xtp12`` is the same design
at ``LAGS`` = 12 (see Derivative barwing_xtp12).

Data flow
---------

The three reader lanes arrive on source-synchronous DDR ports, each with its own
forwarded clock. A lane word is four 8-bit samples, and a step is lane word n of
all three readers, so a step holds 12 samples. The core consumes one step per
core cycle, which is the required throughput of 12 samples per cycle.

.. list-table:: Rates at the fastest zone
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - lane words per core cycle
     - 0.8 at most
     - one word per lane clock period, 800 MHz against 1.0 GHz
   * - samples per reader
     - 3.2 GS/s
     - four samples per word at 800 MHz
   * - samples delivered
     - 9.6 per cycle
     - 3 lanes x 0.8 words x 4 samples
   * - samples consumed
     - 12 per cycle
     - one step per cycle
   * - headroom
     - 25%
     - 1 / 0.8
   * - backlog drain
     - 0.2 steps per cycle
     - 1 - 0.8, so a backlog of 512 steps drains in 2,560 cycles
   * - aligner depth
     - 512 steps per reader
     - covers a detector latency of 512 cycles, which is at most 410 steps
       at 0.8 steps per cycle

The headroom is used to catch up after the decision stream has held off. The
bench run ``workload`` measures the throughput while the aligner holds a backlog
and a decision word is offered every cycle.

Steps pass through the block in this order:

#. Each lane receiver captures its DDR data with the forwarded clock, assembles
   lane words and writes them into its own clock-crossing FIFO.
#. ``step_join`` pops a step when all three FIFOs hold a word.
#. The aligner writes each reader's part of the step into its SRAM buffer in
   step order. When decision word k is taken from the decision stream, step k
   is read back and both go on together, so the aligner delay equals the
   detector latency without a latency register.
#. The correlator multiplies each sample by the written bit (as +1 or -1) of
   each track at each lag, and accumulates the products over a window of 64
   steps.
#. At the end of each window the nine history banks update their sliding sums
   and form the projections onto the pulse template.
#. The solver runs one reader's turn per window (reader = window index mod 3),
   and ``servo_out`` sends the estimate.

Decision words and configuration packets share the decision stream. The parser
splits them in stream order, and a two-entry skid buffer at the input lets
``det_ready`` come from a register. While the block is not running, decision
words are taken and discarded, so configuration packets always get through.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
     - macros
   * - ``lane_rx`` (3)
     - ``rdN_clk``
     - DDR capture flops at the pins, rising-edge samples first and low byte
       first, word assembly, 16-entry FIFO in flops with Gray pointers
     -
   * - ``step_join``
     - ``core_clk``
     - pops a step when all three FIFOs hold a word
     -
   * - ``aligner``
     - ``core_clk``
     - 512-step buffer per reader, written in step order, read when the
       matching decision word is taken
     - 6 x fakeregfile_128x64
   * - ``det_parser``, ``xtp_regs``, ``run_ctrl``
     - ``core_clk``
     - skid buffer, packet parsing, registers, start and stop sequence,
       ``afe_run``, status
     -
   * - ``bit_history``
     - ``core_clk``
     - the last 4 + ``LAGS`` - 1 written bits of each track
     -
   * - ``correlator``
     - ``core_clk``
     - 3 readers x 3 tracks x ``LAGS`` accumulators over 64-step windows,
       snapshot at the window end
     -
   * - ``history_bank`` (9)
     - ``core_clk``
     - the last 256 window sums of one reader-track pair, ``LAGS`` sliding
       sums, the projection
     - 9 x fakeram_256x128
   * - ``solver``
     - ``core_clk``
     - RLS turns for the three readers, offset and quality
     -
   * - ``servo_out``
     - ``core_clk``
     - 8-word output FIFO, estimates, read responses and status words
     -
   * - wrappers
     -
     - clock gates, synchronizers, SRAM wrappers
     -

Size
~~~~

The requirements estimate the block at about 50,000 placed cells. An
estimate by unit, made at the planned 8 lags before the first synthesis,
came to 52,000. The planned figures below are the mapped cells of each unit
at ``LAGS`` = 6, measured by ``make unit-cells`` on the RTL frozen at commit
d3628a8. That target maps every unit alone, with the libraries and settings
of the flat synthesis, and counts the clock gates, synchronizers, FIFOs and
SRAM wrappers in the unit that holds them. Macros are not counted.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - first estimate
     - planned
     - reason for the difference
   * - ``lane_rx`` (3)
     - 3,400
     - 7,965 (2,502 to 2,867 each)
     - The 16-entry FIFO of 32-bit words takes 512 of the 598 flops of each
       receiver, with its write decode and its 16-to-1 read multiplexer.
   * - ``step_join``
     - 300
     - 415
     - The 96-bit step register takes 96 of its 97 flops.
   * - ``aligner``
     - 1,500
     - 1,790
     - near the estimate
   * - ``det_parser``, ``xtp_regs``, ``run_ctrl``
     - 2,000
     - 1,216 (440, 654 and 122)
     - under the estimate
   * - ``bit_history``
     - 300
     - 254
     - under the estimate
   * - ``correlator``
     - 25,000
     - 19,413
     - 54 accumulators at 6 lags against 72 at 8. A lag costs about 3,100
       cells, as estimated.
   * - ``history_bank`` (9)
     - 9,000
     - 27,322 (3,012 to 3,226 each)
     - Each bank keeps six 24-bit sliding sums with their adders, a
       pipelined 24 x 8 bit Booth product and the 34-bit projection, 395
       flops in all.
   * - ``solver``
     - 8,500
     - 34,160
     - The four pipelined multipliers (``solver_mul``) take 16,996 cells,
       4,134 to 4,413 each. The rest holds 648 bits of state for each of the
       three readers and the pipeline registers of the 5-cycle loop (2,981
       flops in 16,441 cells), and the reciprocal seed table (723).
   * - ``servo_out``
     - 800
     - 2,382
     - The 8-entry FIFO of 32-bit words takes 256 of its 316 flops, with its
       read multiplexer.
   * - ``estimator`` logic, ``reset_sync`` (4), top level
     - 1,200
     - 657 (621, 20 and 16)
     - The estimate counted the wrappers here. The estimator's own logic
       schedules the turns and selects the projections.
   * - total
     - 52,000
     - 95,574
     -

Mapped flat by ``make synth``, the same RTL gives 87,751 standard cells and
the 15 macros (run 17), and ``make unit-cells`` reports that count beside the
sum of the units. The sum is 7,823 cells (8.9%) higher, because every unit is
mapped alone. Run 17 placed 89,056 cells, run 18 88,562 and run 20 88,566.
The placed count also includes the clock-tree buffers and the hold buffers,
930 of them at the SRAMs' 2,100 or so signal inputs (9 x 138 and 6 x 144) in
release 1.0. Release 1.1 removes 1,792 load-enable bits with its clock gates
and balances the SRAM clock gates ahead of the flops: it synthesizes to
82,466 cells, and run 24 placed 83,761, 83,272 without the spares, with 610
hold buffers (73 at SRAM inputs). At most 28% of
the placed cells may be SLVT.

In release 1.0 the block is 76% over the estimate when synthesized and 78%
over when placed; in release 1.1, 65% and 68%. The solver and the history banks take 61,482 of the planned
cells against 17,500 estimated, which is more than the whole excess, while
the correlator is 5,587 cells under its estimate. The solver's size follows
from its four pipelined multipliers and the three reader contexts that keep
three turns in flight (see Solver), and each bank's from its own sliding sums
and projection product (see History banks). ``LAGS`` is already at its
lowest accepted value, and no function can be removed, so the estimate is
corrected to the planned figures. The outline is sized from the area
measured at RTL freeze (see Floorplan), so it holds the corrected size.

Correlator
~~~~~~~~~~

Each accumulator adds four products per step, one per sample of the step. A
sample of -128 is taken as -127 so that a window sum fits 16 bits. After the
64th step of a window the sums move to a snapshot register and the accumulators
restart with the next step, so no step is lost at a window boundary. The
snapshot is read out to the banks one lag per cycle. The columns are ordered
reader-major from west to east, so each reader's 32-bit sample bus spans only
its own three columns and only the bit histories run across the whole array.

History banks
~~~~~~~~~~~~~

Once per window each bank reads the slot it is about to overwrite, updates its
sliding sums (S += new - old) and writes the new window sums into that slot. The
SRAM contents are unknown after reset, so a fill counter takes every slot older
than the start as zero. The bank then forms the projection onto the template,
one lag per cycle. A bank makes two SRAM accesses in the 64 cycles of a window.

Solver
~~~~~~

One pipelined datapath serves the three readers. It holds four multipliers,
the reciprocal unit and the state of each reader (theta, 3 words, and P, 6
words). Each reader has every third slot of the datapath, so up to three turns
are in flight. A dependent step, in which one product feeds the next, takes at
most 5 cycles: a product is written back 5 cycles after its operands are
registered. A turn has 15 products in series. Each of its three updates takes
13 issue slots of 3 cycles, and the offset and quality add the rest, so a turn
takes 139 cycles. A covariance word is written 7 cycles after its operands,
since its product is scaled by 1 + 2^-m + 2^-2m before the write; the next
product that reads it comes 6 slots later.
Every turn takes the same number of cycles, so estimates leave in window order.
The multipliers, the reciprocal unit and the theta and P registers are placed as
one cluster, because a 5-cycle loop cannot absorb a long wire.

Reader mask
~~~~~~~~~~~

From release 1.2 the servo firmware can withhold the estimates of any reader
with ``READER_MASK`` ("Barwing-XTP interface", Section Registers). A weak reader's
estimates would otherwise take room in the eight-word output FIFO, and under
servo back-pressure the other readers' estimates would be dropped. The mask
acts only where an estimate enters the output FIFO. The masked reader's turn
runs as before, so its solver state follows every window and the other
readers' estimates are unchanged.

The mask applies to a window as ``LAMBDA`` and the template do, by the value
written ahead of the window's last decision word. An estimate reaches
``servo_out`` 165 cycles after that word (177 at 12 lags), but windows end as
often as every 64 cycles while the aligner drains a backlog, and the register
can be written between them. A single copy taken at each window end would therefore be
overwritten by the next two windows before the estimate that it belongs to
leaves. The estimator keeps one bit per reader instead:

.. list-table::
   :header-rows: 1

   * - signal
     - unit
     - value
   * - ``reader_mask[2:0]``
     - ``xtp_regs``
     - loaded by a write to 0x08, cleared by the core reset
   * - ``window_mask[r]``
     - ``estimator``
     - loaded from ``reader_mask[r]`` at the end of reader r's own windows only
   * - ``est_unmasked``
     - ``servo_out``
     - the inverse of the ``window_mask`` bit chosen by the estimate's reader
       field (``est_word[29:28]``), registered in every cycle
   * - ``est_offered``
     - ``servo_out``
     - ``est_valid`` and ``est_unmasked``, in place of ``est_valid`` where an
       estimate is admitted to the output FIFO

Bit r is loaded on the window-end strobe that also latches ``LAMBDA`` and the
template, two cycles after the last decision word is consumed. The data word
of a write that follows the last decision word is consumed in that cycle at
the earliest, so the bit still takes the old value. Reader r's next window
ends at least 192 cycles later (three windows of at least 64 steps, one step
a cycle), after its estimate has left at 165 cycles (177 at 12 lags), so each
bit holds its window's value until the estimate arrives. A start or stop waits for the
estimate of every window that ended before it, so a restart, which returns
the reader sequence to reader 0, never reloads a bit under a waiting
estimate.

The bit of the estimate's reader is selected and registered a cycle ahead of
``est_valid``, so that the selection stays off the admission path, where
``est_valid`` already decides the FIFO write, the drop and the count. The
solver loads ``est_word`` at least a cycle before ``est_valid`` rises and
holds it while ``est_valid`` is high, so the registered bit always belongs to
the estimate that ``est_valid`` offers. The reader field is 2 at most, so bit
29 alone selects reader 2. A masked estimate is neither written nor dropped,
and ``EST_DROPS`` counts only an offered estimate that finds the six estimate
entries of the FIFO taken.

The mask relies on that order of ``est_word`` and ``est_valid``, and
``servo_out`` asserts it. The assertion requires ``est_word[29:28]`` to hold
from the cycle before ``est_valid`` rises through every cycle in which
``est_valid`` is high. The sign-off bench is built without assertions. ``make
eco-assertions`` therefore builds the same bench on the patched RTL with
assertions on (Verilator ``--assert``) and runs each of its eleven runs, and
``make signoff`` and CI both run it. ``make test-eco-assertions`` shows that
the assertion fails a copy whose solver raises ``est_valid`` with reader 1's
new word as well as a cycle later.

Metal-only change
^^^^^^^^^^^^^^^^^

Release 1.2 changes release 1.1's final database, which ``make`` still
builds from the 1.1 sources and scripts as they are. The RTL change is a patch
that ``make`` applies to a copy of those sources, and the patched RTL is
synthesized only to be compared with the final netlist. No cell is added,
removed, moved or resized. ``eco/map_spares.py`` wires the change into 56 of
the spare cells of release 1.1 by a fixed table (16 INVx2, 14 NOR2x1, 9
AO22x1, 8 NAND2x1, 7 SDFHx1 and 2 BUFx2). Eight AO22x1 serve as 2:1
multiplexers, each with its select on one pair of inputs and the select's
inverse on the other, and the ninth as an OR gate with paired inputs. The
seven flops stay on their ``core_clk`` leaves with SE and SI tied low, and the
``READER_MASK`` bits and the window masks keep the spare flops' names. No
spare clock gate is used.

The change reads 19 values of release 1.1 from nets that already carry them
(the taps): the address decode terms and address bits of the 1.1 registers,
the data word and read strobes, the register data bits, the core reset, the
window-end strobe, ``next_reader``, ``est_valid`` and ``est_word[29:28]``.
Every tap is a net that release 1.1 routes on M1 to M4 alone, so that routing
it again leaves M5 and above as they are. The address bits are taken from
their flops, because the nets of 1.1 that equal the address while a data word
is at the head carry its next value, which is late on the register write path.
``next_reader[1]`` is read from its true net, since 1.1 routes its inverse on
M5. Four pins of release 1.1 move to new nets. The buffer that drives the
servo stream's loads of ``est_valid`` takes the inverse of ``est_offered`` in
place of the inverse of ``est_valid``, so that its long net to those loads
keeps its wires. The D pin of each of the response flops ``rsp_word[2:0]``
takes the 1.1 next value ORed with the mask bit on a read of 0x08.

Each cell's spare was first chosen by a search over the spares of its kind
that weighted the length of each net by the release 1.1 slack of its paths, so
that the nets on paths with little slack stay short. The table was then
corrected where routed and extracted trials missed setup or the slew limit.
The window-end strobe and window mask 0 reach their far loads through spare
buffers, and the core reset is taken from an inverse net of the reset tree
through a spare inverter. The two spare groups of region x4y2 are not used.
They lie under the M2 wires of the correlator's pair clock and its neighbours,
and the route with those wires held gave shorts at their output pins.

Only the 88 nets whose pins change are routed: the 56 new nets, the 21 nets of
release 1.1 that gain or lose a pin, and the 11 tie nets of the spare groups
used. The route (``eco/route.tcl``) holds every other net as special wiring,
which the router can neither move nor rip up, routes the listed nets on M2 to
M4, checks each of them for opens and copies their wires into the edited
database. ``make eco-paths`` then times each new and touched net's worst setup
path at SS and hold path at FF on both databases, and ``make eco-layers``
compares the GDS with release 1.1's layer by layer. The held wiring keeps the
LEF's spacing only, so the router does not hold new wires at the double
spacing of the 20 clock nets with a non-default rule; ``make eco-ndr``
measures every patch shape's distance from those nets against the rule's
spacing on its layer after the route (on run 26's database the nearest lies
298 nm from one, against 36 nm).

The change has its own sign-off configuration, with the limits and goals of
release 1.1 and a frozen table whose start is release 1.1's final database.
Sign-off holds the ports, the placement, the base layers (the same cells in
the same places, fill included), the clock tree, the pin shapes, the pin order
and the outline to that database. Its goals allow no cell added, removed,
moved or resized, and at most 88 nets rerouted, the count of the patch table.
The frozen table also holds the wires and vias of V4 and above to release
1.1's. The route changes wires and vias on M1 to M4 and V1 to V3 alone, and
``make eco-layers`` shows that every other layer of the GDS is unchanged. Equivalence
compares the final netlist with the synthesis of the patched RTL, and the RTL
check compares it with the patched RTL itself.

Sizing parameter LAGS
---------------------

``LAGS`` is the number of lags per reader-track pair. The requirements accept 6
to 12 and plan 8. It sets the correlator size, the history word and the
projection word. A window's sums take 16 x ``LAGS`` bits, which fills one
256x128 macro at 8 lags and needs two macros per bank above 8.

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - bits per window
     - history macros
     - accumulators
     - projection word
   * - 6
     - 96
     - 9
     - 54
     - 34
   * - 7
     - 112
     - 9
     - 63
     - 34
   * - 8
     - 128
     - 9
     - 72
     - 34
   * - 9 to 12
     - 144 to 192
     - 18
     - 81 to 108
     - 35

Each lag adds about 3,100 correlator cells and nine 24-bit sliding sums. Above 8
lags the nine extra macros add 12,640 um2, which at the utilization below grows
the outline by about 24,900 um2, and the 18 macros of the history row (301 um)
no longer fit east of the keep-out (234.6 um on the outline under Floorplan).
That cost is counted whenever ``LAGS`` is chosen. The first synthesis count is
recorded with the choice, and ``LAGS`` is the value that brings the placed
count nearest 50,000 with that cost weighed. A change of ``LAGS`` changes the
``ID`` register, the ``TEMPLATE`` addresses and the floorplan.

The first synthesis of the whole block at 8 lags gave 104,483 cells, about
twice the planned 50,000. Most of the excess is in the solver, whose four
pipelined multipliers and three reader contexts take about 33,000 cells
against the 8,500 estimated, and in the history banks, about 2,700 cells each
against 1,000. Fewer lags is the only change that the sizing rule allows, so
``LAGS`` is 6, the lowest accepted value. It removes 18 accumulators, 54
sliding sums and their share of the projection logic, keeps one macro per
bank, and leaves the floorplan's macro rows as planned. The cells of each unit
at 6 lags are given under Size.

Derivative barwing_xtp12
------------------------

``barwing_xtp12`` is the block at ``LAGS`` = 12, the top of the accepted
range, for heads whose pulse response is longer. It is built from the same
sources as ``barwing_xtp`` and has the same ports, clocks, modes, port budgets
and targets. At the ports it differs only in the ``ID`` value and the range of
``TEMPLATE`` ("Barwing-XTP interface", Section Registers). The top module is
``barwing_xtp`` in both configurations, because the bench instantiates it by
that name, so the views of each configuration carry the level name in their
file names and a chip library holds one configuration of the cell.

``LAGS`` is a parameter of the top module whose default is the define
``XTP_LAGS``, or 6 when the define is not set. The design description selects
the configuration: ``design.json`` leaves ``XTP_LAGS`` unset and
``designs/barwing_xtp12.json`` sets it to 12, for synthesis and the bench
alike. A define is used because the bench may not override a parameter of the
design. Elaboration stops on a value outside 6 to 12.

.. list-table:: Configurations
   :header-rows: 1

   * - quantity
     - ``barwing_xtp``
     - ``barwing_xtp12``
   * - ``LAGS``
     - 6
     - 12
   * - ``ID``
     - 0x7B06
     - 0x7B0C
   * - ``TEMPLATE`` addresses
     - 0x10 to 0x15
     - 0x10 to 0x1B
   * - accumulators
     - 54
     - 108
   * - written bits kept per track
     - 9
     - 15
   * - bits per window
     - 96
     - 192
   * - history macros
     - 9 fakeram_256x128
     - 18 fakeram_256x128
   * - aligner macros
     - 6 fakeregfile_128x64
     - 6 fakeregfile_128x64
   * - projection word
     - 34 bits
     - 35 bits
   * - bank cycles per window, measured
     - 18 of 64
     - 30 of 64
   * - estimate latency, measured
     - 165 cycles
     - 177 cycles
   * - bench cases
     - ``tests/cases/NAME``
     - ``tests/cases/lags12/NAME``

Word lengths at 12 lags
~~~~~~~~~~~~~~~~~~~~~~~

The words follow the table under Word lengths, and only the projection grows.
The correlator gives 16 bits per lag, 192 bits for a reader-track pair, and
the sliding sums keep 24 bits. The projection is bounded by
12 x 128 x 8,323,072 = 1.28 x 10^10 < 2^34, so it takes 35 bits signed. The
history bank derives the same width from the same bound
(``Z_WIDTH`` = 35 at ``LAGS`` = 12, 34 at 6 to 8).

z >>> 10 then spans 25 bits, so y = sat24(z >>> 10) is clamped to 24 bits and
the solver's words stay as they are. The clamp acts only when the template and
the sliding sums of every lag are large together. With 127 on every lag, y
reaches 2^23 - 1 once the sliding sums average 2^33 / (12 x 127) = 5,636,424,
68% of their range, which takes 174 windows of full-scale window sums. The
bench run ``saturation`` drives the projections of two readers past the range
of y in both directions. The precision argument of Word lengths holds as it
is, because it depends on the template's root-sum-square and not on the number
of lags.

History banks at 12 lags
~~~~~~~~~~~~~~~~~~~~~~~~

A window's 192 bits take two fakeram_256x128 per bank, 18 in all. The two
macros of a bank share the slot address, the chip enable and the write
enable. The window word fills bits 191:0 of the pair, and bits 255:192 are
written as zeros. The six aligner macros are as in ``barwing_xtp``, so the
block holds 24 macros, 26,966 um2 of them (18 x 1,404 and 6 x 281), and the
static IR analysis counts 18 x 4 + 6 x 3 = 90 mW of macro power.

Each window, a bank runs its update pass one lag a cycle and then, if its
reader's turn comes next, its projection pass. From the start strobe to the
done strobe it takes 2 x ``LAGS`` + 6 cycles, so 30 cycles at 12 lags against
18 at 6. Windows start at least 64 cycles apart, so a bank is busy for at most
30 of every 64 cycles. The update pass writes the new window in its 14th
cycle, and the macros are enabled for 13 cycles a window (12 reads of the slot
and the write). These figures were measured in simulation of the bench run
``workload`` at both lag counts over its 270 windows, with a monitor around the
unchanged bench.

Estimate latency at 12 lags
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench times every estimate that is not queued behind other words, from
the cycle in which its window's last decision word is taken to the first cycle
in which ``srv_valid`` offers it, and fails if two such estimates differ. Every run of the derivative's bench gives 177
cycles, 12 more than at 6 lags, because each of the bank's two passes takes
six more cycles. The solver turn keeps its 139 cycles. The reader mask rests
on each estimate leaving before its reader's next window end, at least 192
cycles after the same decision word (see Reader mask), which leaves 15
cycles. The interface's bound of 250 cycles holds in both configurations.

The derivative's bench runs are the ten runs of ``barwing_xtp``, ``mask`` and
``saturation``, which only a configuration above 8 lags has. Their cases are
written by ``tests/cases/generate.py --lags 12`` from the model at 12 lags,
with lane data from a 14-tap pulse response and a 12-coefficient template.

Size at 12 lags
~~~~~~~~~~~~~~~

The figures below are the mapped cells of each unit from ``make unit-cells``
on the RTL of the derivative's first placed run, at both lag counts, with the
flat count of ``make synth`` beside them. The plan at 12 lags added 19,000
correlator cells (3,100 a lag) and 5,000 bank cells to the 6-lag figures. It
is corrected here to the measured counts, whose total lies within 154 cells
of it.

.. list-table:: Cells by unit at 12 lags
   :header-rows: 1

   * - unit
     - 6 lags
     - 12 lags
     - reason for the difference
   * - ``lane_rx`` (3), ``step_join``, ``aligner``
     - 6,715
     - 6,715
     - independent of ``LAGS``
   * - ``det_parser``, ``xtp_regs``, ``run_ctrl``
     - 1,232
     - 1,469 (440, 907 and 122)
     - six more 8-bit template registers
   * - ``bit_history``
     - 254
     - 428
     - 15 written bits kept per track in place of 9
   * - ``correlator``
     - 18,381
     - 34,488
     - 2,685 cells a lag, 298 for each of its nine accumulators. The sample
       buses, the window counter and the snapshot strobe are shared by every
       lag, so a lag costs less than the 6-lag average of 340 cells an
       accumulator.
   * - ``history_bank`` (9)
     - 27,977 (3,101 to 3,142 each)
     - 37,494 (4,166 each)
     - 1,057 cells a bank, where 556 were planned. Each of the six more
       sliding sums has 24 flops, its own clock gate and its update adder,
       and the lag selects of the new sums, the old sums and the projection
       operand span the two-macro word.
   * - ``solver`` with its parts
     - 34,244
     - 34,191
     - independent of ``LAGS``
   * - ``servo_out``, ``estimator`` logic, ``reset_sync`` (4), top level
     - 2,822
     - 2,918
     - the estimator's copy of the template for the window, 8 bits a lag
   * - sum of the units
     - 91,625
     - 117,703
     -
   * - flat synthesis
     - 81,826
     - 105,980
     -

Placed, the derivative has 104,973 cells (run 32). The requirements' estimate
of 50,000 cells at 8 lags scales to about 65,000 at 12, which the block exceeds
by 61%, for the reasons given under Size for the 6-lag block. The locked
ceiling of the derivative is 130,000 cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - ports
     - organization
   * - aligner
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 6
     - one write, one read
     - two per reader, 256 words of two steps, one 32-bit half written per
       step with the write mask
   * - history
     - fakeram_256x128
     - 16.72 x 84.0
     - 9
     - one read or write
     - one per reader-track pair, 256 words, one window's sums per word

The macros take 14,326 um2 (6 x 281 and 9 x 1,404). Both block M1 to M4, with
their signal pins on M4 along the west edge and their supply pins as M4 stripes
across their width. They are used only through the wrappers ``sram_2p_128x64``
and ``sram_1p_256x128``, which hold the chip enable low while idle. The kit's
fakeregfile_128x64 model has ports that do not match its LEF, so the project
supplies its own model behind the wrapper.

When the detector latency is under two steps, the aligner can read the word that
is being written. The wrapper then returns the half just written by forwarding.

Both macros have only a typical Liberty view (0.70 V, 25 C). They are timed at
the slow and fast corners with a 10% derate, and every figure that rests on them
(macro timing, power, IR drop and the area of the outline) is an estimate.

Word lengths
------------

The words of the correlator, the banks and the solver are sized by the method of
"Refinement in ForSyDe", Section 2.4.1 (Minimal Word Length Determination). The
integer bits follow from the dynamic range, found by carrying the worst-case
minimum and maximum of each operand through every operation of the data flow.
The fraction bits follow from the precision, by keeping the quantum of each
word no larger than a small multiple of the standard deviation of the error
already carried by the value. The thesis measures that error by simulation.
Here it is taken from the rounding error of the 8-bit samples (a standard
deviation of 0.29 LSB, larger for real signals) carried through the sums.

.. list-table::
   :header-rows: 1

   * - quantity
     - word
     - derivation
   * - sample s
     - 8 bits signed
     - -127 to 127, since -128 is taken as -127
   * - window sum c
     - 16 bits signed
     - 256 x 127 = 32,512 < 2^15
   * - sliding sum S
     - 24 bits signed
     - 256 x 32,512 = 8,323,072 < 2^23
   * - template g
     - 8 bits signed
     - -128 to 127
   * - projection z
     - 34 bits signed at ``LAGS`` = 6 to 8
     - 8 x 128 x 8,323,072 = 8.52 x 10^9 < 2^33 (8 x 128 x 2^23 = 2^33)
   * - observation y
     - 24 bits signed, bits 33:10 of z
     - the range needs 34 - 10 = 24 bits, so the saturation never acts at 8
       lags. The rounding noise in S is 0.29 x 256 = 74, and 74 x 45 = 3,300
       in z for the reset template (16 on every lag). The dropped 10 bits
       (quantum 1,024) stay below that noise for any template whose
       coefficients have a root-sum-square of 14 or more.
   * - error e
     - 24 bits signed
     - units of y, clamped, since y minus the prediction can exceed y's range
       only while the fit is far off
   * - theta
     - 24 bits signed, units of y
     - theta0 = y(0) and theta1 = (y(+1) - y(-1)) / 2 stay within y's range.
       theta2 could reach twice it and is clamped. Each update adds
       (k e) >>> 20, which has y's quantum.
   * - P
     - 24 bits signed, 20 fraction bits
     - starts at 4.0 I, and 4 integer bits (range 8) let P double before it
       is clamped. At
       steady state P is about 3 x 2^-m times the inverse of the sum of
       phi phi^T over a turn, whose smallest diagonal entry is 0.5, so the
       smallest diagonal of P is 1.5 x 2^-m. At m = 15 that is 48 quanta
       (5 significant bits), at the reset value m = 4 it is 98,304.
   * - P phi
     - 24 bits signed, 20 fraction bits
     - as P, clamped
   * - den
     - 26 bits signed, 20 fraction bits
     - lambda + phi^T P phi < 1 + 3 x 8 = 25, held at 0.5 or more so that
       the reciprocal is defined
   * - gain k
     - 24 bits signed, 20 fraction bits
     - abs(k_i) <= sqrt(P_ii) / (2 sqrt(lambda)) <= 2 for a positive definite
       P and lambda >= 0.5, so 2 integer bits are spare
   * - reciprocal r1
     - 16 bits unsigned
     - 256-entry seed table (midpoints, error 2^-9) and one Newton step. The
       worst relative error over every normalized input is 3.1 x 10^-5,
       about 15 bits.
   * - E, Y
     - 48 bits unsigned
     - 3 x (2^23)^2 < 2^48, summed exactly
   * - offset
     - Q3.12, 16 bits signed
     - -theta1 / (2 theta2) in track pitches. Range 8 pitches, beyond which
       a fit of three tracks means nothing. The reciprocal's error is below
       one quantum over the whole range (8 x 2^-15 = 2^-12).
   * - quality
     - Q1.11, 12 bits unsigned
     - E / Y from 0 to 2, clamped at 4095. The reciprocal's error (2 x 2^-15)
       is below the quantum 2^-11.

The P update multiplies by 1 + 2^-m + 2^-2m in place of 1/lambda. The relative
difference is 2^-3m, which is 12.5% at m = 1, 1.6% at m = 2 and under 0.2% from
m = 3. At 9 to 12 lags the projection needs 35 bits and y is clamped. The
clamp acts only when the template and the sliding sums of every lag are large
together (see Derivative barwing_xtp12).

Lane FIFO depth
---------------

A lane cannot be stalled, so its FIFO must hold every word that is written
before the core sees it and pops it, and the overflow check on the write side
must never fire in normal operation. The non-empty flag on the read side and
the overflow check on the write side are both registered. The read pointer
passes a two-flop synchronizer, whose output changes 2 or 3 edges after its
input, and the write pointer a three-flop synchronizer (one stage more than
the lane reset synchronizer, so that a pointer cleared by a lane reset never
reaches the reader before the reset does), whose output changes 3 or 4 edges
after its input. The figures are for 800 MHz (1.25 ns a word) and a 1.0 ns core cycle.

.. list-table::
   :header-rows: 1

   * - term
     - words
     - derivation
   * - written while the core sees a word and pops it
     - 5
     - synchronizer 4 cycles, flag register 1, pop 1, so 6 ns
   * - the word being popped
     - 1
     -
   * - lane skew
     - 1
     - the lanes start within one lane period, and a step waits for the
       last lane
   * - true occupancy
     - 7
     - sum of the above
   * - written while a pop reaches the overflow check
     - 4
     - synchronizer 3 lane periods and flag register 1, so 5 ns
   * - occupancy seen by the overflow check
     - 11
     - 7 + 4

An 8-entry FIFO can therefore report an overflow that did not happen. The FIFO
has 16 entries, the next depth that suits Gray pointers, which leaves 5 words of
margin above the worst figure.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in func
     - period in shift
     - uncertainty (setup, hold)
     - contents
   * - ``core_clk``
     - SoC clock generator
     - 1.000 ns
     - 10 ns
     - 30 ps, 8 ps
     - everything but the lane write sides
   * - ``rd0_clk``, ``rd1_clk``, ``rd2_clk``
     - AFE, forwarded
     - 1.250 ns (runs 500 to 800 MHz, timed at 800 MHz)
     - 10 ns
     - 25 ps, 8 ps
     - DDR capture, word assembly, FIFO write side

The lane clocks come from one channel PLL with unknown phase. All four clocks
are asynchronous to each other and are timed as unrelated clocks. No clock group
and no blanket false path is used.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - use
   * - ``func``
     - 0
     - 0
     - operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz, each chain on its own domain's clock

Both mode pins are held by case analysis. Setup and hold are checked at SS
(0.63 V, 100 C) with 5% OCV derates, and hold also at FF (0.77 V, 0 C).

Every signal that crosses between domains is listed below. Each crossing path
is bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with
``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - means
   * - FIFO write pointer (Gray)
     - ``rdN_clk``
     - ``core_clk``
     - three-flop synchronizer, one stage more than the lane reset's
   * - FIFO read pointer (Gray)
     - ``core_clk``
     - ``rdN_clk``
     - two-flop synchronizer
   * - FIFO entries
     - ``rdN_clk``
     - ``core_clk``
     - read only after the write pointer shows them written
   * - overflow flag, lane clock activity
     - ``rdN_clk``
     - ``core_clk``
     - two-flop synchronizer
   * - ``afe_run``
     - ``core_clk``
     - lane control flops
     - asynchronous clear, released only while the lane clocks are stopped
   * - ``watch`` (stopped-clock edge watch)
     - ``core_clk``
     - lane edge-seen flops
     - asynchronous clear, released only while the lane clocks must be
       stopped; the seen flags return through a two-flop synchronizer
   * - ``rdN_rst_n``
     - pin
     - lane control flops, ``core_clk``
     - raw level clears the lane, two-flop synchronizer on assertion and
       release for the core
   * - ``core_rst_n``
     - pin
     - ``core_clk``
     - two-flop synchronizer on assertion and release, raw level at the
       ``det_ready`` and ``srv_valid`` gates

In ``shift`` the reset pins pass around their synchronizers. They reach the
core registers only through scan muxes and clock gate enables that
``scan_en`` holds, and each ``rdN_rst_n`` clears its lane's control and
edge-seen flops directly, so the reset pins are held static while the chains
shift.

Timing budgets
--------------

Port budgets in ``func`` count from the mean clock arrival at the port
registers, except those of the lanes, which count from the lane clock pin. Every
port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 3 fF in the SDC.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - ``det_data``, ``det_valid`` to the skid buffer
     - 520 ps
     - 1000 - 450 - 30
   * - ``det_ready`` from its register
     - 520 ps
     - 1000 - 450 - 30
   * - ``det_ready`` decoded from ``det_data`` (not used)
     - 70 ps
     - 1000 - 450 - 450 - 30. A decode, the reset gate and a port buffer
       take about 100 ps at SS, hence the skid buffer.
   * - ``srv_data``, ``srv_valid`` out and ``srv_ready`` in
     - 420 ps
     - 1000 - 550 - 30
   * - ``afe_run``
     - 570 ps
     - 1000 - 400 - 30, with 40% of the period outside
   * - lane capture setup
     - 125 ps
     - data valid 210 ps before each edge, less 25 ps uncertainty and 60 ps
       clock-to-data skew, before the flop's own setup time
   * - lane capture hold
     - 142 ps
     - data valid 210 ps after each edge, less 8 ps uncertainty and 60 ps
       skew, before the flop's own hold time
   * - capture flops to the FIFO side
     - 625 ps
     - taken on the opposite edge, half a period at 800 MHz for setup and
       for hold
   * - solver dependent step
     - 5 cycles
     - one product feeding the next, register to register
   * - solver turn
     - 192 cycles
     - a window ends at most every 64 cycles, and each reader's turn comes
       every third window. A turn takes 139 cycles.
   * - core clock tree
     - 80 ps skew, 350 ps insertion
     - the insertion matches the detector and servo blocks, so the port
       budgets hold at the SoC level

The lane data is center-aligned and valid from 210 ps before to 210 ps after
each forwarded clock edge. At 800 MHz DDR an edge comes every 625 ps, so the SDC
sets an input delay of 0.210 ns minimum and 0.415 ns maximum (625 - 210)
against the clock pin on both edges. The clock-to-data skew is the clock arrival
at a capture flop's clock pin less the data arrival at its D pin, each from its
own port, and must lie within +/-60 ps at SS and FF. A single balanced tree per
lane would put the capture flops about 110 ps behind the clock pin while their
data arrives after 5 to 40 ps, which is why the capture flops have their own
branch (see Clock trees).

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall, sized for 54% starting
utilization. Utilization is defined here as standard-cell plus macro area over
the core area less the keep-out, measured after scan insertion. The project's
floorplan check measures it that way, because the sign-off figure divides by the
whole core (50.8% on the 6-lag outline).

Each configuration has an outline of its own. The 6-lag outline of releases
1.0 to 1.2 was sized once at that RTL's freeze and is built from the release
commits. The derivative's outline was sized from its scan netlist and fixed
at its RTL freeze, when it was written into the flow's ``die_size``. With a die of
width W = a H, a core margin m and a keep-out of kx W by ky H, the core less
the keep-out is a (1 - kx ky) H^2 - m (2a + 2 - kx a - ky) H + 3 m^2, which
is set equal to the cell and macro area over 0.54. The height is rounded to
whole rows and the width to whole sites. From the freeze the die is a fixed
value and a goal on ``die_area_um2``, so that a later netlist changes the
starting utilization that ``make check`` reports but not the outline. The
fixed value gives the same floorplan database as the sizing did.

.. list-table:: Outlines
   :header-rows: 1

   * - item
     - ``barwing_xtp``
     - ``barwing_xtp12``
     - derivation
   * - netlist
     - RTL frozen at commit d3628a8
     - RTL of commit ``bf7f672``, frozen with the outline at commit ``a364a8a``; sized from the scan netlist of run 32
     -
   * - standard cells
     - 12,460.05 um2
     - 15,250.23 um2
     - the scan netlist
   * - macros
     - 14,325.70 um2 (15)
     - 26,966.02 um2 (24)
     - see Memories
   * - core less keep-out, needed
     - 49,603.2 um2
     - 78,178.2 um2
     - cells and macros over 0.54
   * - die
     - 295.920 x 184.950 um, 54,730.4 um2
     - 370.224 x 231.390 um, 85,666.1 um2
     - 1.6:1, the height a whole number of 0.27 um rows (685 and 857) and
       the width of 0.054 um sites (5,480 and 6,856)
   * - core
     - 291.600 x 180.630 um
     - 365.904 x 227.070 um
     - the die less a 2.16 um margin on every side
   * - keep-out
     - 59.184 x 55.620 um
     - 74.088 x 69.660 um
     - from the die corner, 20% of the die width and 30% of its height,
       rounded up to whole sites and rows inside the core
   * - core less keep-out
     - 49,623.2 um2
     - 78,230.7 um2
     - the core less the part of the keep-out inside it
   * - starting utilization
     - 53.98%
     - 53.96%
     -

The keep-out at the southwest corner holds the channel's sample PLL. It is a
full placement and routing blockage on every layer, supply layers included.

The rest of this section describes the derivative, which the flow on main
builds. In ``barwing_xtp`` the nine history macros form one row along the
south edge east of the keep-out, in face-to-face pairs with bank 8 alone,
with the rest as below.

North of the keep-out the west side of the core is 159.6 um tall. A column of
three aligner macros is 100.8 um tall, so the aligner stands in two columns
beside the lane strip, as in ``barwing_xtp``. A core too short for a column
would take the aligner macros in two rows of three at the northwest instead.

A bank's 192-bit window word spans the two fakeram_256x128 under its
``g_bank[b]`` instance, which the bank reads and writes together every
window. The two stand side by side at one height, the west one mirrored, so
that the pins of both face the channel between them, which holds the bank's
logic. Neighbouring banks stand back to back one halo apart. The 18 macros
(301 um in a row) do not fit one row east of the keep-out (291.8 um), so the
banks take two rows. The south row holds banks 0 to 4 from west to east. East
of the keep-out it is 291.8 um long, and its ten macros (167.2 um) and four
halos leave five channels of 23.17 um, the width of every bank's channel. The
north row holds banks 5 to 8 from east to west, so that each reader's banks
stay together: banks 5 and 6 at the east end, and banks 7 and 8 west of a
91.4 um gap that takes the decision pins, bank 8 beside the aligner. Between
the rows lies a band 58.6 um tall. ``make macros`` reports the aligner layout
(columns) and the channel width. The arrangement was chosen at placement
against a second one with the four banks stacked on the south row, on
wire length, congestion and setup (run record "Floorplan at 12 lags").

Cells are placed without fences. In run 32 each reader's correlator columns
lay beside that reader's banks, and the solver's registers formed one cluster
in the middle of the band, where the nine banks' projections meet, rather
than at the east edge. Their spread (one standard deviation) is 48 um east to
west and 14 um north to south.

.. list-table:: Regions
   :header-rows: 1

   * - unit
     - region
   * - lane receivers
     - a strip along the west edge north of the keep-out, capture flops
       within a few um of their pins, rd0 at the north
   * - aligner macros
     - two columns of three just east of the lane strip, facing each other
       across a common channel, one row per reader, reader 0 at the north
   * - ``step_join``, aligner logic
     - the channel between the aligner columns
   * - history macros
     - two rows, five banks along the south edge east of the keep-out and
       four along the north edge east of the aligner, each bank's logic in
       the channel between its two macros
   * - correlator
     - the band between the rows, each reader's columns beside its banks
   * - ``det_parser``, ``xtp_regs``, ``bit_history``
     - north center, under the decision pins in the gap of the north row
   * - solver
     - one cluster in the band
   * - ``servo_out``
     - east edge, at the servo pins

.. list-table:: Macro placement
   :header-rows: 1

   * - macros
     - order
     - orientation
   * - aligner
     - west column and east column, rows reader 0, 1, 2 from north to south
     - west column MY and east column R0, so the pins face the common channel
   * - history, south row
     - banks 0 to 4 from west to east, bank 3r + t + 1 for reader r and
       track t
     - ``g_macro[0]`` MY at the west and ``g_macro[1]`` R0 at the east of
       each bank
   * - history, north row
     - banks 5 and 6 from the east end westward, then banks 7 and 8 west of
       the decision gap, bank 8 beside the aligner
     - as in the south row

.. list-table:: Pin edges
   :header-rows: 1

   * - edge
     - pins
   * - west, north of the keep-out
     - the three lanes in the AFE's order, rd0 at the north, then ``afe_run``
   * - north
     - the decision stream, over the parser, in the middle of the gap of the
       north row
   * - east
     - the servo stream, between the two rows, beside the servo output
   * - south, east of the keep-out
     - resets and scan, in the channels of the south banks

The flow finds each stretch of edge that no macro at that edge covers and
spreads each group of pins over its stretch. Each lane clock pin sits between
its data bits, so that the clock and data paths to the capture flops can be
matched. The 6-lag pin order is given in "Barwing-XTP integration notes",
Section Pins.

Signal routing uses M1 to M7. Over the macros only M5 to M7 are free.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
   * - M1, M2
     - along the rows
     - standard-cell rails
   * - M5
     - vertical
     - straps, which also cross every macro and tap its M4 supply stripes
   * - M6
     - horizontal
     - straps
   * - M7
     - vertical
     - straps that carry the block's supply pins

No strap crosses the keep-out. The macro grid connects the M5 straps to the
M4 supply stripes of every macro, and ``make check`` fails a macro on which
either supply has no M4 to M5 via. Static IR drop must stay within 3% of the supply
on each of VDD and VSS, which is 21 mV at the typical corner (0.70 V). The
analysis counts 4 mW for each fakeram_256x128 and 3 mW for each
fakeregfile_128x64, 54 mW for the 15 macros of ``barwing_xtp`` and 90 mW
for the 24 of ``barwing_xtp12``, and takes the standard-cell power from the
activity of the bench run ``workload``. The drop figure rests on these
macro figures and is an estimate. The 3% belongs to this block alone. The SoC's
own drop adds to it.

Power
-----

The block's power is judged at the workload of the bench run ``workload`` at
TT, with the activity of that run on the final netlist. The macros have
typical-only Liberty views, which charge the energy of a clock pin (1.345 pJ
on each edge) whatever the enables, and each macro is also charged its fixed
figure of the Power grid section. Release 1.0 drew 147.4 mW: 58.5 mW in the
macros' Liberty views, 54.0 mW of fixed macro power, and 34.9 mW in the
standard cells (clock network 11.0, registers 10.9, combinational 13.0). The
record of that run (``runs/power_record_run21.rst``) gives the split by unit
and register group and the enable share of each macro.

Each SRAM is clocked through its own clock gate, opened by the macro's chip
enable or by its read or write enable, and always while ``scan_en`` is high.
In the workload a history macro is enabled in 8.4% of the cycles and an
aligner macro in about 50%, so the gated macros charge their clock pins on
those cycles only. This saving rests on the typical-only Liberty views and is
an estimate. A macro whose clock is stopped holds its read data, which is
taken only in the cycle after a read.

Each lane FIFO entry and each servo output entry has its own clock gate in
place of a load enable. A lane entry loads on one lane clock edge in sixteen,
and a servo entry only when a word is queued into it (322 words in the
workload's 22,623 cycles). The gates remove 1,792 load-enable multiplexer bits.

.. list-table:: Power and size goals
   :header-rows: 1

   * - figure
     - goal
     - release 1.0 (run 21)
     - release 1.1 (run 24)
     - cause
   * - power at the workload, TT
     - at most 132.0 mW
     - 147.4 mW
     - 104.5 mW
     - idle macros clocked on every edge
   * - cells' power (clock network, registers, combinational)
     - at most 31.4 mW
     - 34.9 mW
     - 30.4 mW (8.5, 9.8, 12.1)
     - ungated FIFO entries, 412 clock delay stages of BUFx12
   * - placed cells without the spares
     - at most 84,000
     - 88,566
     - 83,272
     - 2,757 hold buffers (930 at SRAM inputs, 865 on scan inputs) and the
       FIFO load enables
   * - starting utilization of the fixed outline
     - 54% within 2 points
     - 53.73%
     - 52.98%
     - the outline is frozen

The power goals are sign-off goals of the block's configuration. The cells'
power goal is the sum of sign-off's clock network, register and
combinational figures, so that it cannot be met by the macros. The cell goal
is taken from the project's size report (``make power-record``), which counts
the spare cells apart, beside sign-off's count, which includes them.

Clock trees
-----------

Each domain has its own tree. The core tree reaches the register and SRAM clock
pins as one balanced tree, with 80 ps skew and at most 350 ps insertion delay at
SS. The clock gates (``ICGx*`` behind the ``clock_gate`` wrapper, test enable
tied to ``scan_en``) gate the solver state, the sliding sums, the snapshot and
the configuration registers, each SRAM, and each entry of the lane and servo
FIFOs.

Each SRAM's gate sits beside the macro's clock pins, and the tree balances it
40 ps ahead of the flops at SS, since every SRAM input takes 50 ps of hold,
while the skew over every register and SRAM clock pin stays within the 80 ps. The paths into the SRAMs have more than 100 ps of setup
slack at SS on the placed tree, and the paths out of them gain what the inputs
lose. A register leaf of the tree drives at most 16 flops within 40 um (half
perimeter). The router takes a leaf clock net as a signal net, so a leaf
routes mostly on M2 and M3, and its span bounds its resistance. The delay
stages that balance the tree drive one input each and are BUFx4.

In ``barwing_xtp12`` the core tree starts at a hub buffer that the root
buffer at the pin drives, and is built from the top down over its entries:
the register branches (six leaves under a BUFx16f), the gates and the SRAM
gates. A part is cut at the middle of its longer side until a net takes at
most eight entries within 80 um, and each branch buffer stands halfway
between its driver and the middle of its loads. A gate whose leaves are more
than six or span more than 60 um drives them through a BUFx24, and each SRAM
gate drives its macros through a BUFx24 beside their clock pins and stands
40 um from it toward the hub. Such gates hang one level higher than their
place in the tree, and a gate whose registers span more than 150 um hangs
near the hub. The figures are in the run record "Clock tree at 12 lags".

Setup must be at least +15 ps at SS in the functional mode, and hold at least
+6 ps at FF in both modes, because hold inside a block timed flat with its SoC
reads 4 to 6 ps worse than alone. The clock-pin slew must stay within 50 ps at
TT. Run 24 signed off with setup +15.4 ps at SS, hold +8.1 ps at FF in both
modes and a clock-pin slew of 36.4 ps at TT (release 1.0: +4.7 ps, +3.0 ps
and 57.5 ps).

Each lane has two parts. Its 32 capture flops (16 on the rising edge, 16 on the
falling edge) sit on their own short branch, at most one buffer from the clock
pin and not balanced with the rest of the lane. Their data paths are matched to
that branch, so that clock and data arrive within +/-60 ps. The word assembly
and the FIFO write side are on a separate balanced tree of the same clock, and
take the captured data on the opposite edge. The lane report gives the worst
capture setup and hold slack and the clock-to-data skew of each lane at SS and
FF from the routed, extracted design.

Scan
----

Scan is muxed-D, with SDFH flops inserted after synthesis by the project's own
script and stitched by placement. Chains do not mix domains, so no lockup
latches are needed. Once the clock tree is built, each chain is reordered by
clock leaf, from the latest leaf to the earliest, keeping its flops, its
synchronizer stages together and its falling-edge flops first. A shift path
has no logic, so a shift into a flop on a later leaf needs a hold buffer, and
the stitch by placement alone took 865 of release 1.0's 2,757 hold buffers.
The spare cells (``spare_*``) are on no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
   * - 0 to 7
     - ``core_clk``
     - every core flop, in eight chains of equal length within one flop
   * - 8, 9, 10
     - ``rd0_clk``, ``rd1_clk``, ``rd2_clk``
     - the lane's 16 falling-edge capture flops (SDFL) at the head, then
       its rising-edge flops

The falling-edge flops come first in their chain so that no bit is lost or
repeated where the edge changes. The lane control flops, which are cleared
asynchronously by ``afe_run`` and by the lane reset, are not scan flops (the kit
has no scan flop with an asynchronous clear) and stay off the chains. With
``scan_mode`` high the reset synchronizers pass the reset pins straight through.
Shift runs at 100 MHz in the ``shift`` mode.

Starts, stops and errors
------------------------

A start clears the datapath, and ``afe_run`` rises once it has been low for 64
cycles.
While ``afe_run`` is low every lane's control flops (word assembly state, write
pointer and overflow flag) are cleared asynchronously, and the core clears the
read side of every FIFO. The AFE stops the lane clocks within its stop time of
32 cycles, and the cleared pointers pass the synchronizers a few cycles later,
so both sides of every FIFO and the word assembly are clear and still well
before ``afe_run`` rises. The AFE starts the lane clocks at least 8 cycles
after ``afe_run`` rises, so the clear is always released while the lane clocks
are stopped, and the first rising edge of each lane captures lane word 0. Words
left in a FIFO at a stop are discarded in the same way, so a zone change (a stop
and a new start) never shifts one reader against the others.

The core stops popping in the cycle in which it drops ``afe_run``, and pops are
gated by the synchronized lane resets. A write pointer cleared asynchronously
reaches the core's flags one register later than the lane reset reaches its
synchronizer, so it is never read as data.

Lane clock edges are checked for only while ``afe_run`` has been low for more
than the AFE's stop time. An edge then sets the lane's ``BAD_START`` bit. An
edge within 3 cycles of ``afe_run`` rising can go unreported because of the
synchronizer.

A lane reset, a FIFO overflow, an aligner overrun or a step timeout ends running
and drops ``afe_run`` until the next start, so the pairing of steps and decision
words never slips silently. A decision word that waits 4096 cycles for its step
ends running with ``STEP_TIMEOUT``. This covers three stopped lane clocks, which
would otherwise hold ``det_ready`` low for good. After any of these errors
decision words are discarded and packets are parsed, so a start packet can
restart the block.

``det_ready`` never depends on room in the output FIFO, so a stalled servo
controller cannot stall the decision stream and overrun the aligner.

Resets
------

Each domain has its own active-low reset. Every reset pin is synchronized into
the core on assertion as well as on release by a two-flop synchronizer, whose
output follows the pin after 2 or 3 edges. The synchronized reset acts
synchronously, so the core flops can be scan flops. The raw level is used only
at the gates of ``det_ready`` and ``srv_valid`` at the ports and at the
asynchronous clears of the lane control flops. The minimum length of every
reset is 8 ``core_clk`` cycles with ``core_clk`` running. The lane clocks need
not run.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - cycles needed
   * - ``core_rst_n``
     - ``det_ready`` and ``srv_valid`` at once through the port gates, the
       whole core after the synchronizer, and the lane write sides through
       ``afe_run``, which is gated by the synchronized reset
     - 3 for the synchronizer and 1 for the synchronous clear, so 4
   * - ``rdN_rst_n``
     - lane N's control flops at once, the read side of its FIFO and the run
       state after the synchronizer
     - 3 for the synchronizer and 1 for ``afe_run`` to fall, so 4. By then
       ``afe_run`` holds the lane clear, and the lane reset is never released
       into a running lane clock.

The 8-cycle minimum covers both with 4 cycles to spare. A start waits until
every lane reset is released. The behavior seen at the ports during and after
each reset is given in "Barwing-XTP interface", Section Resets.
