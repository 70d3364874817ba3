Barwing-XTP design review
=========================

The review of the plan found the faults in rows 1 to 13, each shown with a
failing case worked through the plan, and a second review worked further cases
through the starts, stops and resets (rows 14 to 17). Rows 18 and 19 are the
mutants that survived the bench in sign-off. The fixes are in "Barwing-XTP
specification" and "Barwing-XTP interface". The last column gives each
row's state at release 1.0: run 21, the release run of commit ``f7c47b3``,
whose databases equal those of run 20 (commit ``29beff3``) byte for byte,
from the run or check beside it.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 31 16 13

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state at release 1.0 (run 21)
   * - 1
     - A turn of one reader had about 15 dependent products at up to 5 cycles
       each, about 82 cycles against a window every 64 cycles, so a backlog
       could not be drained at 12 samples per cycle.
     - serious
     - The readers take turns, one per window, so a turn may take 192 cycles.
       The datapath is interleaved three ways and latches the projections at
       the start of each turn.
     - bench run workload, placed timing
     - closed: 12.00 samples per cycle, setup +4.7 ps at SS
   * - 2
     - With the lane clocks already running, the lanes could take the run bit
       on different words and pair readers 4 samples apart. With the clocks
       stopped during a reset, the core read random Gray pointers.
     - serious
     - ``afe_run`` tells the AFE when to start the three clocks together. The
       lane control flops are cleared while it is low, and ``BAD_START``
       reports a clock that runs when it must not.
     - bench run starts
     - closed: passes
   * - 3
     - After a lane reset the next decision word never got its step, so
       ``det_ready`` stayed low and the packet that would restart the block
       could not get through.
     - serious
     - While the block is not running, decision words are taken and
       discarded. The start packet defines decision word 0.
     - bench runs errors (lane reset in mid-traffic, restart by packet) and lane500 (packets between decision words)
     - closed: both pass
   * - 4
     - With the servo stalled and the output FIFO full, a read request held
       ``det_ready`` low until the aligner overran at a detector latency of
       512 steps, which shifted every later pairing by one step.
     - serious
     - ``det_ready`` never depends on output room. Estimates use at most six
       of the eight entries, and a response that finds no room is dropped and
       counted. An overrun ends running until the next start.
     - bench runs backpressure and errors (aligner overrun)
     - closed: both pass
   * - 5
     - A core reset alone cleared the FIFO read pointers while the lanes kept
       writing, and a lane reset alone did the reverse, which left the two
       sides of a FIFO out of step.
     - serious
     - Both sides of every FIFO are cleared while ``afe_run`` is low. A core
       reset drops ``afe_run``, and a lane reset ends running and drops it.
     - bench run resets
     - closed: passes
   * - 6
     - ``det_ready`` fell one edge after ``core_rst_n``, so a word could be
       counted as sent by the detector and lost by the parser in reset.
     - serious
     - ``det_ready`` is gated at the port by the raw ``core_rst_n``.
     - bench run resets
     - closed: passes
   * - 7
     - ``det_ready`` decoded from ``det_data`` had 1000 - 450 - 450 - 30 =
       70 ps for a decode, a gate and a port buffer, which take about 100 ps
       at SS.
     - serious
     - A two-entry skid buffer at the input, with ``det_ready`` from a
       register.
     - placed timing, routed timing
     - closed: setup +4.7 ps at SS over every path
   * - 8
     - One balanced tree per lane put the capture flops 70 to 105 ps behind
       their data at SS, against the +/-60 ps limit.
     - serious
     - The 32 capture flops of each lane have their own branch at most one
       buffer from the pin, and their data paths are matched to it.
     - lane report
     - closed: skew 8.9 to 22.7 ps
   * - 9
     - Raising ``LAGS`` above 8 to reach 50,000 cells needs 144 bits per
       window (not 192 as planned), so two macros per bank, nine more macros
       (12,640 um2) and a history row that no longer fits.
     - serious
     - The bit count is corrected, and the macro and floorplan cost is weighed
       and recorded with any choice of ``LAGS``. The rule stays, because more
       lags widen the correlation and are function, not padding.
     - first synthesis count
     - closed: ``LAGS`` = 6, one macro a bank; the size over the estimate is in the specification's plan
   * - 10
     - Utilization over the whole core is 50.8% on the planned outline, not
       54%. A short outline cannot hold a column of three aligner macros
       north of the keep-out.
     - minor
     - Utilization is defined over the core less the keep-out and measured by
       the project's own script. The aligner macros fall back to two rows of
       three at the northwest.
     - floorplan check
     - closed: 53.73%
   * - 11
     - The falling-edge capture flops had no scan flop in the plan, although
       the kit has SDFL flops.
     - minor
     - SDFL flops at the head of each lane chain, so no bit is lost where the
       edge changes.
     - scan shift simulation
     - closed: all 11 chains pass on the final netlist
   * - 12
     - At a detector latency under two steps the aligner reads the word that
       is being written.
     - minor
     - The wrapper forwards the half just written.
     - bench run latencies (0, 1, 2 and 504 steps)
     - closed: passes
   * - 13
     - The hold buffers needed at about 2,100 macro inputs were counted
       neither in the size estimate nor in the channel room.
     - minor
     - Counted in both.
     - placed cell count
     - closed: counted; 930 of the 2,757 hold buffers are on SRAM inputs
   * - 14
     - A run synchronizer clocked by the stopped lane clock needed two edges,
       so every normal start lost the first two words of each lane and set
       ``BAD_START``.
     - serious
     - The lane control flops are cleared while ``afe_run`` is low, and the
       clear is released while the AFE holds the clock stopped, so the first
       rising edge captures lane word 0. Stray edges are checked only from the
       AFE's stop time to the next start.
     - bench run starts
     - closed: passes
   * - 15
     - Words left in the lane FIFOs at a stop were read in the next run and
       put one reader a word behind the others.
     - serious
     - Every stop holds ``afe_run`` low for at least 64 cycles, twice the
       AFE's stop time, which clears both sides of every FIFO and the word
       assembly. A new start waits for it.
     - bench run starts (zone changes with words left in the FIFOs)
     - closed: passes
   * - 16
     - A reset pin asserted at any phase reached synchronous logic directly,
       so flops could take the reset in different cycles while their
       neighbours kept running.
     - serious
     - The core reset and the core's view of each lane reset are synchronized
       on assertion as well as release. Only the port gates of ``det_ready``
       and ``srv_valid`` and the lane clears use the raw level.
     - bench runs resets and errors
     - closed: both pass
   * - 17
     - With all three lane clocks stopped while running, a decision word
       waited for its step forever and the decision port hung.
     - serious
     - A decision word that waits 4096 cycles for its step ends running with
       ``STEP_TIMEOUT``. Decision words are then discarded and packets parsed.
     - bench run errors (all lane clocks halt, STEP_TIMEOUT, restart)
     - closed: passes
   * - 18
     - Sign-off mutant 31 (bit 1 of ``turn_reader + 2'd3`` stuck at 0 in
       the solver's ``start_delay``) survived the bench. It holds reader
       0's estimate for 2 more cycles whenever the turn waits for the
       reader's phase, and the bench only bounded the estimate latency at
       250 cycles.
     - minor
     - Every turn takes the same number of cycles, so the bench times each
       estimate from the cycle in which its window's last decision word was
       taken, for windows whose last step was sent at least 16 cycles
       earlier. An estimate that finds the output queue empty must leave
       exactly as many cycles after that word as the others of the run (165
       in every run), and one queued behind other words no earlier. The
       mutant now fails with "estimate 7 (reader 0) left 167 cycles after
       its window's last decision word, earlier ones 165". The rule for
       queued estimates is seen to fail in ``make test-bench-rules``, one
       cycle under the fixed latency.
     - every bench run, nine of which catch the mutant
     - closed: the mutant is caught
   * - 19
     - Sign-off mutant 32 (bit 0 of a constant inverted in a ``memwr_v2``
       cell of the solver's ``mul_valid``) survives the bench. The core
       reset then clears the last control stage of multiplier 3 in place of
       that of multiplier 0, so ``mul_valid[0][4]`` keeps its value through
       the reset.
     - none
     - No input can show it at the ports, with a reset of any length. The
       first edge after the release loads the stage from stage 3, which the
       reset did clear, so the mutant differs only while the synchronous
       reset is asserted. In those cycles the held bit can enable writes of
       a reader's gain, Newton and reciprocal words and of the estimate hold
       word and count. Every turn writes each of these words from its own
       products before it reads them, and the hold word and count are
       loaded together with ``hold_pending``, which the reset clears. The
       proof does not settle within its minute because it needs that order
       across a whole turn.
     - bench run resets (core resets in mid-turn at the 8-cycle minimum)
     - open: the mutant survives

Release 1.1
-----------

Rows 20 to 23 are the clock gates added for release 1.1, each from the
workload's activity in the power record of release 1.0. Rows 24 to 29 are the
findings of the review of the release 1.1 plan, in its order. The state is
that of run 24, the routed design of release 1.1 (flow of commit
``da10720``), from the run or check beside it, with run 23's figure where
the row was first closed there.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 31 16 13

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - 20
     - Every history macro was clocked on every core_clk edge, while the bank
       starts, reads or writes it in 8.4% of the workload's cycles. Its
       Liberty view charges 1.345 pJ on each clock edge, 2.69 mW a macro and
       24.2 mW for the nine at 1.0 GHz.
     - minor
     - The macro clock passes through a clock gate enabled by the chip enable
       (start, reading or writing), with ``scan_en`` as test enable.
     - unit bench estimator (the macro clock pulses on exactly the enabled
       edges, old sums are taken only after a read edge, a ``scan_en``
       phase), every bench run
     - closed: passes; the nine history macros draw 3.2 mW of Liberty power in runs 23 and 24
   * - 21
     - Every aligner macro was clocked on both clock pins on every edge,
       while its read and write enables are each high in about 38% of the
       workload's cycles and one of them in about 50%, 32.3 mW for the six
       macros.
     - minor
     - Each macro's clock passes through its own clock gate, enabled by its
       read or write enable.
     - unit bench tb_core (the macro clock pulses, the output register takes
       macro data only after a read edge, a ``scan_en`` phase), every bench
       run
     - closed: passes; macro Liberty power 20.1 mW in runs 23 and 24 against 58.5 mW
   * - 22
     - Each lane FIFO entry (32 flops) was clocked on every lane clock edge
       and loads on one edge in sixteen, 1.44 mW for the 1,536 flops.
     - minor
     - Each entry has its own clock gate in place of its load enable, enabled
       by ``write_accept`` at its write address. The 1,536 load-enable
       multiplexer bits are removed, and the read side selects by AND-OR.
     - unit bench tb_lanes (an entry clock pulses only on its write and never
       with the lane clock low, a ``scan_en`` phase), bench runs starts and
       resets
     - closed: passes; registers 9.8 mW in runs 23 and 24 against 10.9 mW
   * - 23
     - Each servo output entry was clocked on every core_clk edge and loads
       only when a word is queued into it, 322 words in the workload's
       22,623 cycles.
     - minor
     - Each entry has its own clock gate, enabled when an estimate or another
       word is queued into it. The 256 load-enable multiplexer bits are
       removed.
     - unit bench tb_servo_out (entry clock pulses and contents, a
       ``scan_en`` phase), bench run backpressure
     - closed: passes
   * - 24
     - Spare cells placed after global placement would be chained by the
       stitch or counted off chain by the scan check, stop the tree builder
       on a dont_touch flop (ODB-0370), and leave a gate with no gated net
       for the gate sizing.
     - serious
     - Spares are added after the clock stage and named ``spare_*``. Spare
       gates have tied inputs and are dont_touch, and spare flops hang on a
       leaf of their own domain. The clock stage, the stitch, the scan check
       and the hold-buffer count skip them.
     - placed and routed run with spares, scan check, scan shift simulation
     - closed: runs 23 and 24, 446 spares and 43 ties; scan check and shift through 11 chains pass
   * - 25
     - New gates and leaf bounds add tree levels while core_clk insertion at
       SS is 331.1 ps of its 350 ps.
     - serious
     - The tree is judged at the clock stage first, and the change in
       insertion is given to the SoC.
     - clock stage report at SS and FF, integration notes
     - closed in run 24: the SRAM gates 40 ps ahead, skew 72.4 ps at SS and 50.2 ps at FF, insertion 306.6 ps at SS (run 23, 60 ps ahead: 80.9 ps)
   * - 26
     - A leakage swap by slack takes the clock network first, whose cells are
       SLVT for insertion and slew, and would move hold at FF.
     - serious
     - Data cells only, the clock network and the lane capture paths left
       out, as a step of the ECO ahead of its repair, with a 15 ps setup
       floor.
     - ECO record, lane report, clock-pin slew
     - closed: run 24, 7,437 cells swapped in the func round, 570 and 163 in the two closing rounds (1,598 clock and 48 lane cells left out), leakage 2.116 to 2.073 mW at TT and 3.288 to 3.026 mW at SS in the ECO's own figures, clock-pin slew 36.4 ps, lane report passes (run 23: 7,545 swapped, 36.8 ps)
   * - 27
     - A power goal set before the record that should set it, while the
       first candidates (solver contexts, window registers) were gated
       already.
     - serious
     - Goals from sign-off's measured split: at most 132.0 mW in all and at
       most 31.4 mW in the cells, both sign-off goals.
     - power record of 1.0 and of each run
     - closed: 104.5 mW and 30.4 mW in run 24 (run 23: 104.7 and 30.6)
   * - 28
     - Cell and area goals against what the checks measure: sign-off counts
       spares and new tree buffers, and the floorplan check holds the
       starting utilization within 2 points of 54%.
     - serious
     - The cell goal counts cells without spares, and synthesis area is held
       within the band.
     - size report, floorplan check
     - closed: run 24, 83,272 cells without spares, utilization 52.98% (run 23: 83,281)
   * - 29
     - Margin goals that are met already: the ECO repairs hold to exactly
       +3 ps, while hold in a block timed flat with its SoC reads 4 to 6 ps
       worse.
     - minor
     - Hold at least +6 ps at FF in both modes. Shift setup, FF insertion
       and the SLVT share are reported, not goals.
     - sign-off figures
     - closed: run 24, hold +8.1 ps at FF in both modes (run 23: +8.2 ps)

Release 1.2
-----------

Rows 30 to 36 are the findings of the review of the release 1.2 plan, the
reader mask as a metal-only change of release 1.1, in its order. The state
is that of run 26, the candidate run of release 1.2, from the run or check
beside it.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 31 16 13

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - 30
     - One copy of the mask taken at each window end is loaded twice more
       before window w's estimate reaches the FIFO, 165 cycles after its
       last decision word with windows every 64 cycles, so a write just
       after that word masks or unmasks window w.
     - serious
     - Bit r is taken at reader r's own window end, at least 192 cycles
       before its next one, and selected by the estimate's reader field.
     - bench run mask (writes just before and just after the last decision
       word with a backlog), faults capture_every_window_end,
       capture_wrong_reader, capture_at_window_done
     - closed: bench and faults pass on the patched RTL
   * - 31
     - Clearing the nets named by DRT-1231 and routing again did not
       converge on run 14's database, and the router moves neighbours and
       clock trunks whatever their wire type.
     - serious
     - The patch nets alone are routed in a session from the DEF in which
       every other net is special wiring, and their wires are spliced into
       the edited database.
     - ECO route of run 26, frozen check, layers changed
     - closed in run 26: 88 nets routed on M2 to M4 with no violation after seven router passes; V4 and above unchanged (frozen check with the corrected layer list)
   * - 32
     - 1.1 signs off at +15.4 ps of setup against a 15 ps goal and +8.1 ps
       of hold against 6, and a metal-only change cannot size, swap or add
       a cell.
     - serious
     - Untouched nets are held. Spares and taps are chosen by each new and
       touched path's slack at SS (1.1's slack and the estimated wire),
       est_valid is gated ahead of the buffer of its long net, and the
       reader's mask bit is registered a cycle ahead of est_valid.
     - new and touched paths before and after, sign-off goals
     - closed in run 26: setup +15.2 ps at SS and hold +8.0 ps at FF (1.1: +15.4 and +8.1 ps); the new paths have at least +23.1 ps at SS
   * - 33
     - One release run does not fit a session, and ``--release`` needs the
       change's recorded figures and committed views.
     - serious
     - A candidate run commits the 1.2 views and writes the change's record
       in a run of its own, then the release run, which may span two
       sessions on one build folder.
     - runs table, release record
     - closed in run 29: candidate run 26 committed the views and the record; release run 27 (two sessions on one build folder) rebuilt 1.1 and the change equal to runs 25 and 26 and failed sign-off, since make signoff did not build the patched sources and synthesis; with that fixed and checked (make signoff-inputs), release run 29 of a880232 spanned two sessions on one build folder, rebuilt every database and view equal to runs 25 and 26, and passed sign-off with --release and every project check
   * - 34
     - Stitching the mask flops ties their SE pins into a buffered scan
       enable net, adds shift hold paths at FF and leaves the chain report
       that the shift simulation reads out of date.
     - serious
     - The used spare flops stay off the chains under their spare names,
       with SE and SI tied as placed, and are listed as unscanned.
     - scan shift simulation on the change's final netlist, integration
       notes
     - closed in run 26: the seven used spare flops are on no chain, and the shift simulation passes through the 11 chains of the final netlist
   * - 35
     - A spare clock gate would add a tree cell and move sinks.
     - minor
     - No spare clock gate is used, and the clock tree is frozen.
     - frozen check (clock_tree)
     - closed in run 26: no cell added, removed, moved or resized, and the tree is as in 1.1
   * - 36
     - A bound on nets_rerouted equal to what the router moved cannot fail.
     - minor
     - The bound is the patch table's own count of nets whose pins change.
     - frozen figures, goals
     - closed: the bound is 88, the nets of the patch table

Derivative barwing_xtp12
------------------------

Rows 37 to 42 are the findings of the review of the derivative's plan, the
block at 12 lags built from the product line's sources, in its order. The
state is that of main at the derivative's RTL freeze (commit ``a364a8a``)
and run 33, its first run on the frozen outline, from the run or check
beside it.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 31 16 13

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - 37
     - With the reader mask in the shared RTL, main's release 1.2 build
       applies its patch to sources that already hold it, and fails.
     - serious
     - Main's sources are the product line's, with the mask in the RTL, model
       and case generator. Releases 1.0 to 1.2 are built from their commits,
       and main drops the 1.2 patch and the 6-lag layout. The 6-lag
       configuration keeps its bench, mask run, mutants and coverage.
     - the test command's function checks of both configurations, the
       README's release table
     - closed: ``eco/`` and the 6-lag views left main; the 6-lag function
       checks pass (11 runs, mutants 30 of 30 and 20 of 20, coverage 100%);
       each release commit checks out in a clone without tags
   * - 38
     - Detailed routing at eight threads would need about 46 to 50 GB at
       about 107,000 cells on a die 1.6 times larger, over the machine's
       48 GB.
     - serious
     - The derivative routes at its own thread count (``ROUTE_THREADS``,
       four to start), every back-end stage runs under a memory cap that
       stops it cleanly, and each stage and ECO round saves its database,
       so that a run can span sessions.
     - ``make test-memory-cap``, ``make route-trial``, the runs table's
       peak memory column
     - open: the cap stops a run over it and removes its output (its
       failing test passes); run 33 routes at four threads under a 40 GB
       cap, ended clean in 1 h 46 min and peaked at 36.3 GB; the short routes
       on the derivative's global route have not been run
   * - 39
     - Both configurations' bench runs would read one set of case folders,
       whose expected data belong to one lag count.
     - serious
     - The derivative's runs read ``tests/cases/lags12/``, and the scripts
       that name runs take each configuration's run list from its design
       description.
     - both configurations' bench runs, ``make test-bench-rules`` and
       ``make test-case-addresses`` for each
     - closed: 12 derivative runs pass, estimates 177 cycles after their
       window's last decision word (165 at 6 lags); both rule tests fail on
       their spoiled inputs in each configuration
   * - 40
     - Two configurations' mutants and coverage and a larger placement
       bring the test command to 40 or 45 minutes against its 20-minute aim.
     - serious
     - Both configurations' function checks run side by side, and only the
       derivative's flow runs through placement and the early sign-off run.
     - the test command's log, README
     - open: the test command took 31 min 32 s on a clean clone of commit
       ``cc3eddb``, with the placement (26 to 29 minutes at four threads)
       beside the function checks (about 9 minutes)
   * - 41
     - The held-net route of release 1.2 was made for a change that moves
       no cell, and the ECO rounds add and resize cells, whose new pins lie
       under held wires.
     - minor
     - Held nets are released in a small window around each changed cell,
       the spacing of the rerouted nets to the clock nets' non-default rules
       is measured every round, and a reroute from the guides stays the
       recorded fallback.
     - ECO round records, ``make test-ndr-spacing``
     - closed: every ECO round of run 38's derivative routed its changed
       nets in windows with no violation or open, and the spacing check
       passed in each (nearest shape 54 nm against 36 nm of rule spacing)
   * - 42
     - The 6-lag and 12-lag views carry one cell name, so a library or GDS
       merge that holds both keeps one.
     - minor
     - The top module stays ``barwing_xtp`` for the locked bench. The views
       carry the level name in their file names and folder, and the
       integration notes state that a chip library holds one configuration.
     - integration notes, ``make views``
     - closed for the notes and the view names; run 38 built the
       derivative's views under those names
   * - 43
     - Both modes hold ``scan_mode`` by case analysis, and port buffering
       and the electrical repair skip inputs and nets held constant, so
       ``scan_mode`` reached the derivative's four reset bypass gates in the
       middle of the die unbuffered from its pin: 503 ps of slew at SS on
       placement parasitics, and 323.9 ps against the kit's 320 ps after
       routing, in both modes.
     - serious
     - Placement buffers the port and repairs the net with ``scan_mode``
       free, as ``scan_en`` is freed, and so do the repairs after global
       routing and in every ECO round, in both modes.
     - sign-off's electrical check in both modes
     - closed: run 38's sign-off reads no pin over the slew limit in
       either mode at any corner (worst 302.9 ps at SS against 320 ps)
   * - 44
     - The ECO's last round was the shift round, whose repair and route
       change func paths with no func timing after them. With the four
       ``scan_mode`` pins of row 43 counted as slew violations that no round
       could repair, every round, the shift round too, repaired. Sign-off
       read +9.4 ps of setup at SS in func against the goal of +15 ps; which
       round lost it was not traced, since that run's databases are not
       here.
     - serious
     - The closing func rounds follow the shift round, so the last repair
       and route are timed in func, and the result is timed in shift once
       more, its figures recorded as "check" in the ECO report.
     - sign-off's setup goal in func and hold goals in both modes
     - closed: in run 38 the closing round ended at +21.0 ps of setup at
       SS, and sign-off read +21.0 ps in func at SS and +8.1 ps of hold at
       FF in both modes
   * - 45
     - The closing func rounds' threshold swaps and repair read func slack
       only, so they can slow again the paths that only shift times, which
       the shift round repaired: the paths from the lane reset pins through
       the ``scan_mode`` bypass to the lane FIFO pointers, bounded to 1 ns
       in both modes. In run 37 the shift round took them from -63.9 to
       +19.4 ps at SS, and the first closing round's swaps left -74.6 ps.
     - serious
     - Before the closing rounds the shift result is timed in shift as
       routed and with every L and SL cell that the swaps could take set
       to R, and the cells on the worst path to each endpoint under the
       25 ps swap threshold in either timing are kept from the swaps and
       the repair until the shift check.
     - the ECO report's "shift kept" and "check" lines, sign-off's setup
       slack in shift
     - closed: run 38 kept 140 cells of 88 endpoints; the shift check
       read +19.4 ps at SS, and sign-off +19.4 ps in shift at SS
