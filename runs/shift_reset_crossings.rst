Reset crossings in shift mode
=============================

Both configurations had one ``[[crossing]]`` entry for shift, of scheme
``other``, from ``core_rst_n`` and the three lane reset pins, with no ``to``,
and the reason that the raw resets "reach the flops only through held scan
muxes". That is true of the core flops. With ``scan_mode`` high,
``lane_rx`` makes each lane reset pin the asynchronous clear of its lane's
control flops (``clear_n``) and clock edge detectors (``watch_clear_n``),
which are not scan flops, are on no chain and shift with the lane clock, so
the entry took those clears under a reason that is false for them, and would
have taken any later register behind the pins in the same way.

This record covers the derivative's placed database of this session (make
place on commit 08d4dd3, 4_4_detail_place.odb sha256 0deecba66af1..., equal
to run 33's placement) and the 6-lag configuration's scan netlist (make scan
with ``FLOW_BUILD=build/barwing_xtp/flow DESIGN_JSON=design.json``: the
product line's RTL at 6 lags, synthesized and scan-inserted by the current
flow; the released 6-lag layouts are built from the release commits, and
their configurations, which carry the old entry, are not changed). No RTL,
constraint, flow or layout changes.

What sign-off's crossings check does in shift
---------------------------------------------

``signoff run --only crossings`` on the placed database, with a copy of the
configuration whose ``odb`` names it (name ``barwing_xtp12``), reports for
shift:

.. code-block:: text

   note: mode shift only shifts scan chains, and was not searched

The note means that the check reports no unlisted crossing in shift; it still
builds the crossings of shift and marks which names of a shift entry match
one. Under the shift SDC's case analysis ``scan_en`` holds every scan flop's
SE high, so a reset pin reaches a scan flop's D only through a held mux: no
path and no crossing. The crossings from the reset pins in shift are
``core_rst_n`` into the enables of three clock gate groups, and each lane
reset pin into its own lane's control flops and edge detectors.

With the old entry crossings passed 13 of 13 items, and with no shift entry at
all 12 of 12. With the two entries of commit d635b24 it read 13 of 14: the
core's entry named 27 things that match no crossing (the three lane reset
pins in ``from`` and 24 of its 26 ``to`` patterns; only ``u_regs.*`` and
``u_estimator.*``, which hold the clock gates, matched), while the lane
clears' entry passed:

.. code-block:: text

   fail other/core_rst_n: rd0_rst_n, rd1_rst_n, rd2_rst_n, u_core_reset.*, g_lane[*].u_lane_reset.* and 22 more:
     matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv
   pass other/rd0_rst_n#2 | 0 crossings

That failure was read at commit d635b24 as the check not searching shift, and
the item was put in ``signoff/pending`` with a ``tool:`` reason, with the
project's own check below in its place. The fault was in the entry, not in the
command: see "The core entry mended" below, which took out both the pending
row and the own check.

The own check of commits d635b24 to e65d1f6: make shift-crossings
-----------------------------------------------------------------

``scripts/shift_crossings.tcl`` reads a database with the shift SDC (case
analysis ``scan_mode`` = ``scan_en`` = 1), turns on recovery and removal
checks, and lists every timing endpoint that each reset pin of the design
reaches, with the check's role, the cell, the capturing clock, the constant on
the cell's SE pin and on its outputs. ``scripts/shift_crossings.py`` classes
each endpoint (held scan mux, held clock gate, asynchronous clear, data, or
blocked by case analysis) and judges the configuration's shift-only entries:
every register must be taken by an entry whose ``from`` names the pin and
whose ``to`` matches it; an entry without ``to``, an entry that takes
registers of more than one kind, a ``to`` pattern that takes nothing, an
unparsed line, a missing reset pin or an endpoint it cannot class fail.

Derivative, placed database: 1,712 endpoints (20 s for the trace):

.. code-block:: text

   old entry (commit 08d4dd3's configuration):
   other/core_rst_n (shift entry 1): takes 105 register groups: 21 asynchronous clear, 3 held clock gate, 81 held scan mux
   FAIL other/core_rst_n (shift entry 1) has no 'to': it takes every register that its pins reach in shift, and any that a later change puts there
   FAIL other/core_rst_n (shift entry 1) takes registers of 2 kinds (asynchronous clear, held by scan_en): one reason cannot describe them all

   narrowed entry alone (make test-shift-crossings):
   other/core_rst_n (shift entry 1): takes 84 register groups: 3 held clock gate, 81 held scan mux
   FAIL unlisted in shift: rd0_rst_n -> g_lane[*].u_lane.fall_seen (asynchronous clear, clock rd0_clk)
   ... 21 lines: started, write_binary, u_write_sync.d (the Gray write pointer), settled,
       overflow_flag, rise_seen and fall_seen of each lane, each from its own lane reset pin
   shift crossings: FAIL (21 items)

   narrowed entry and the lane clears' own entry:
   other/core_rst_n (shift entry 1): takes 84 register groups: 3 held clock gate, 81 held scan mux
   other/rd0_rst_n (shift entry 2): takes 21 register groups: 21 asynchronous clear
   not a crossing: core_rst_n -> _187698_/B (NOR2x1_ASAP7_75t_R, outputs Y=0 held by case analysis)
   shift crossings: PASS

The 6-lag scan netlist gives 1,649 endpoints and the same three outcomes
(old entry FAIL on the same two items, narrowed entry alone FAIL with the 21
lane clear groups, both entries PASS). The one endpoint that is not a
crossing is the port gate of ``det_ready`` and ``srv_valid``, whose output
``scan_mode`` holds at 0 in shift. 748 registers behind the clock gates show
no clock in the trace: OpenSTA passes no edge through a clock gate whose SE
is held at 1; they are scan flops on ``core_clk``.

The check was also seen to fail on a trace with an unparsed line
(``unparsed line: broken line``), on a trace without ``rd2_rst_n``
(``the trace has no endpoint of rd2_rst_n``), and on a missing trace (the
trace cannot be read, and every ``to`` pattern takes nothing).

The entries
-----------

- Core (as at commit d635b24; mended below): scheme ``other``, from the four reset pins, ``to`` the core units
  (``u_core_reset``, ``u_run_ctrl``, ``u_parser``, ``u_regs``,
  ``u_aligner``, ``u_step_join``, ``u_estimator``, ``u_servo_out``), each
  lane's reset synchronizer, ``watch`` and FIFO read pointers, and the
  top-level registers by name; its reason now names the clock gates, whose
  enables the reset also reaches and whose SE is held high.
- Lane clears: scheme ``other``, from the three lane reset pins, ``to`` the
  seven control flop groups of the lanes (the functional entries' five and
  the clock edge detectors), with the reason that they are on no chain and
  the reset pins are held static while the chains shift. The interface and
  the integration notes, Section Scan, now state that requirement on the
  tester.

From commit d635b24 to e65d1f6, CI ran make shift-crossings on the
derivative's placed database and on the 6-lag scan netlist, and make
test-shift-crossings, and make signoff ran it on the final database as one of
its items. All of that is taken out (see below).

Limits of that own check
------------------------

- It reads OpenSTA's endpoints of each reset pin under case analysis, so a
  path that OpenSTA does not trace (through a macro, or a loop it breaks) is
  not seen; none of the design's reset paths runs through a macro.
- A D pin of a flop whose SE is held at 1 counts as held by its scan mux,
  which is the function of the kit's SDFH cells; a scan flop of another
  function would need its own class.
- The lane entry's patterns name all three lanes under all three pins, as the
  functional entries do. The report shows each lane's clears from its own
  pin and clock, but the check does not hold a pin to its own lane.

The core entry mended
---------------------

In both configurations the core's shift entry now goes from ``core_rst_n``
alone to the three clock gate groups whose enables the core reset reaches in
shift (``scan_mode`` passes the pin around the core reset synchronizer, and
the reset is an operand of each enable):

- ``u_estimator.u_solver.reader_bank[*].group[*].gate.u_icg``
- ``u_regs.g_template[*].u_gate.u_icg``
- ``u_regs.u_lambda_gate.u_icg``

Its reason is that ``scan_en`` holds each gate's SE high while the chains
shift, so the clocks that they gate run whatever the enable. The lane clears'
entry is unchanged. The ``tool:`` row is gone from ``signoff/pending``, which
is empty again.

``signoff run COPY --only crossings -v -j 2`` (signoff 1.6d), the copy of each
configuration naming the database as ``odb``; the as-committed copies are
commit e65d1f6's configurations with the pending row removed:

.. list-table::
   :header-rows: 1

   * - database
     - core shift entry as at e65d1f6
     - mended entry
   * - derivative, placed (4_4_detail_place.odb, sha256 0deecba66af1...)
     - FAIL, 13 of 14 items (the failure above)
     - PASS, 14 of 14 items (``pass other/core_rst_n: 0 crossings``), 94 s
   * - 6 lags, scan netlist (2_scan.odb)
     - FAIL, 13 of 14 items (the same failure)
     - PASS, 14 of 14 items, 79 s
   * - derivative, scan netlist (2_scan.odb)
     - not run
     - PASS, 14 of 14 items, 66 s

Every run found 1,657 crossings, all in the functional mode. The check that sign-off
makes is the test of the entry, so the project's own check is taken out: the
two scripts (``scripts/shift_crossings.tcl``, ``scripts/shift_crossings.py``),
``make shift-crossings``, ``make test-shift-crossings`` with its helper
``tests/flow/narrowed_shift_entry.py``, its three CI steps and its item in
``make signoff``. It would in fact have failed the mended entry, since it
demanded that every register behind a held scan mux be listed (81 groups at 6
lags). The sections above stay as the record of what it ran.

Sign-off's crossings check reports no unlisted crossing in shift and does not
judge reset-domain crossings; the lane clears in shift are covered by the
documents' rule that the tester holds the reset pins static while the chains
shift (interface and integration notes, Section Scan; specification, Section
Clocks and modes).
