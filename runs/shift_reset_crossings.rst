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

Sign-off does not search shift
------------------------------

``signoff run --only crossings`` on the placed database, with a copy of the
configuration whose ``odb`` names it (``build/crossings/placed.toml``, name
``barwing_xtp12``), searched the functional mode alone:

.. code-block:: text

   note: mode shift only shifts scan chains, and was not searched

With the old entry crossings passed 13 of 13 items, the shift entry's
own item with 0 crossings, and with no shift entry at all 12 of 12: the
entry was never applied. With the two new entries below it reads 13 of 14,
and fails the core's shift entry because none of its names matches a
crossing (the mode was not searched), while the lane clears' entry passes
with 0 crossings:

.. code-block:: text

   fail other/core_rst_n: rd0_rst_n, rd1_rst_n, rd2_rst_n, u_core_reset.*, g_lane[*].u_lane_reset.* and 22 more:
     matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv
   pass other/rd0_rst_n#2 | 0 crossings

Sign-off cannot judge the shift entries on this design, so the item is open
in ``signoff/pending`` with a ``tool:`` reason (the run then reads OPEN for
crossings), and the project's own check below stands in for the shift
search.

The stand-in: make shift-crossings
----------------------------------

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

- Core: scheme ``other``, from the four reset pins, ``to`` the core units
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

CI runs make shift-crossings on the derivative's placed database and on the
6-lag scan netlist, and make test-shift-crossings; make signoff runs it on
the final database as one of its items.

Limits of the stand-in
----------------------

- It reads OpenSTA's endpoints of each reset pin under case analysis, so a
  path that OpenSTA does not trace (through a macro, or a loop it breaks) is
  not seen; none of the design's reset paths runs through a macro.
- A D pin of a flop whose SE is held at 1 counts as held by its scan mux,
  which is the function of the kit's SDFH cells; a scan flop of another
  function would need its own class.
- The lane entry's patterns name all three lanes under all three pins, as the
  functional entries do. The report shows each lane's clears from its own
  pin and clock, but the check does not hold a pin to its own lane.
