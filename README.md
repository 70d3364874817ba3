# Barwing-XTP

Barwing-XTP is the multi-reader cross-track profile estimator of a TDMR disk
controller SoC. It takes the samples of the head's three readers on three
source-synchronous DDR lanes and the written bits of the center track and both
adjacent tracks on a decision stream, correlates them, keeps sliding sums over
the last 256 windows, fits each reader's track sensitivities with a fixed-point
recursive least-squares solver, and sends each reader's cross-track offset and
fit quality to the servo controller. It is one flat block, `barwing_xtp`, in
ASAP7 at a 1.0 GHz core clock, with 15 SRAM macros and `LAGS` = 6.

![placed layout](runs/placed.png)

The picture is the placed design of run 7 (the routed picture replaces it once
the block is signed off). Macros are grey, the hatched box is the keep-out for
the channel's sample PLL, and cells are coloured by threshold flavour.

**Status: not signed off.** The RTL, bench, constraints and flow through
detailed placement are complete and checked in CI. The clock tree, routing and
sign-off of the routed block are in progress; every miss is listed below and in
`signoff/pending`.

## Targets and results

Figures come from commit `FIGCOMMIT` unless a row says otherwise. "placed"
means detailed placement at SS with scan, clock gates, 5% OCV (10% on the SRAMs)
and uncertainty, with ideal clocks and estimated wires.

| target | required | measured | where | state |
|---|---|---|---|---|
| throughput | 12 samples per cycle | 12.00 | bench run `workload` | met |
| core_clk setup at SS, OCV | slack >= 0 at 1.0 GHz | PLACEDWNS ps placed | run 7 | open: not routed |
| hold at SS and FF | slack >= 0 | not measured on a built tree | | open |
| core_clk skew, insertion | 80 ps, <= 350 ps at SS | not measured on the final tree | | open |
| lane setup and hold, clock-to-data skew | slack >= 0, +/-60 ps | not measured on the final tree | | open |
| decision and servo budgets | 450 ps, 550 ps | in the constraints; placed slack PORTSLACK | run 7 | open: not routed |
| SLVT share | <= 28% of cells | SLVTPCT% placed | run 7 | met at placement |
| static IR drop | 3% per rail | 3.4% VDD, 3.8% VSS (estimate, run 6) | flow's grid analysis | open |
| starting utilization (core less keep-out) | 54% | UTILPCT% | run 7, `make check` | met |
| size | about 50,000 placed cells | PLACEDCELLS placed | run 7 | over; see the specification, "Sizing parameter LAGS" |
| macros | 6 x 128x64, 9 x 256x128 | 6 and 9 | floorplan | met |
| scan | 11 chains by domain | 11 chains, 1,360 to 1,361 core flops and 554 per lane | `make check` | met; shift simulation passes |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `signoff --only mutants` | met |
| coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` | met |

## Closed and open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), integration
notes (`doc/integration.rst`); the RTL of every unit at full size; the reference
model and the self-checking bench with ten runs; mutants and coverage; the flow
through detailed placement with its floorplan, pin, macro, grid, scan and
constraint checks; the scan shift and four-state reset simulations of the
netlists.

Open:

- Clock tree, routing, extraction and GDS of the full design, the hand-off
  views, and a whole `make signoff` run. `signoff/pending` lists each check that
  cannot pass before then.
- Static IR drop estimate above 3% on both rails (denser straps over the macros
  are the likely fix).
- The size is about 85,000 placed cells against the estimated 50,000, with
  `LAGS` at the lowest accepted value. The solver's four pipelined multipliers
  and three reader contexts take about 32,500 cells against the 8,500 planned.
- RTL freeze has not been declared.
- Weak spots found and not yet closed: the bench allows 270 cycles from a
  window's last decision word to its estimate where the interface states 250;
  the 42 lane flops with asynchronous clear are on no scan chain; two mutants
  survive because they only move the fixed turn latency or affect a reset
  shorter than the specified minimum.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command, also run by `.ci/run`: sign-off's lock, design, bench, mutants and coverage checks, the flow through detailed placement, the constraint, floorplan and scan checks and their failing-input tests, and `signoff run --early` on the placed database |
| `make place` | synthesis, scan insertion, floorplan, pins, macros, power grid, taps, global placement, scan stitching, repair and detailed placement, in `build/flow/barwing_xtp` |
| `make check`, `make test-check` | floorplan and scan targets on the placed design, and the same check failing on a moved macro |
| `make test-constraints` | the stitch stage's constraint check failing on a constraint that names nothing and on lane data without input delay |
| `make netlist-checks`, `make check-netlist-fails` | scan shift simulation through every chain, four-state reset simulation, and both failing on broken netlists |
| `make cts route final gds views` | the back end from the placed database (in progress) |

A stage reruns only when the content that it reads changes. Tools: the
`signoff` command (the project's sign-off, required), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

Only SIGNOFF PASS counts as signed off. Checks that the project writes itself:
the floorplan and scan check, the constraint check in the flow, the scan shift
and reset simulations, and (with the back end) the clock skew and insertion,
lane clock-to-data, SLVT share and lane report scripts. The design is flat, so
there is no timing across levels to check.

## Documents

`doc/specification.rst` is the specification with its floorplan and clocking;
`doc/interface.rst` states what is seen at the ports and registers;
`doc/integration.rst` holds the integration notes; `doc/design_review.rst` the
review findings and the runs that cover them; `runs/` the run table and a record
of each run that decided something.
