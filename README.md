# Barwing-XTP

Barwing-XTP is the multi-reader cross-track profile estimator of a TDMR disk
controller SoC. It takes the samples of the head's three readers on three
source-synchronous DDR lanes and the written bits of the center track and both
adjacent tracks on a decision stream, correlates them, keeps sliding sums over
the last 256 windows, fits each reader's track sensitivities with a fixed-point
recursive least-squares solver, and sends each reader's cross-track offset and
fit quality to the servo controller. It is one flat block, `barwing_xtp`, in
ASAP7 at a 1.0 GHz core clock, with 15 SRAM macros and `LAGS` = 6.

![routed layout](runs/routed.png)

The picture is the routed design of run 24, the release 1.1 candidate,
drawn from its GDS by `make routed-image`, with M3 to M7 shown (M3 green, M4
orange, M5 red, M6 purple, M7 dark grey) and the row rails left out. The
white regions are the nine history banks along the south edge and the six
aligner memories in the west; the notch at the southwest corner is the
keep-out for the channel's sample PLL. Release 1.0's picture, drawn the same
way from run 20, is `runs/routed_run20.png`.

**Status: release 1.0, commit `f7c47b3`, signed off; release 1.1 candidate
run 24 signed off but for its views, release run not yet made.** Release
1.0's release run (run 21) built that commit with make from a clean checkout
in an empty build folder and ended in SIGNOFF PASS with `--release` and every
project check passing (`runs/release_run21.rst`). Release 1.1 is the same
block with clock gates on the SRAMs and the FIFO entries, spare cells and a
reworked back end, for less power, fewer cells and more timing margin. Its
second routed candidate, run 24 (clean clone of `69ca0cc`, with the flow
commits up to `da10720` taken in before the stages that read them), passed
28 sign-off checks with `--record`, every goal and every project check; only
`rebuilt` was open, since the committed views were then release 1.0's. The
views of run 24 are now committed (`views/`, `VIEW_RUN` = run 24) and
`signoff/pending` is empty. Release 1.1 is made once a clean checkout of the
commit that holds these views rebuilds them with `make signoff RELEASE=1`;
that run has not been made (`runs/closure_run24.rst`).

## Targets and results

Every figure is from run 21 on commit `f7c47b3`, the release run, and equal
to run 20's on commit `29beff3`: sign-off's own or, where sign-off does not
measure it, the project's check named in the records.

| target | required | measured | state |
|---|---|---|---|
| throughput | 12 samples per cycle | 12.00 (bench run `workload`) | met |
| core_clk setup at SS, OCV | slack >= 0 at 1.0 GHz | +4.7 ps (TT +131.4 ps, FF +178.3 ps; shift mode +221.9 ps at SS) | met |
| hold at every corner | slack >= 0 | +3.0 ps at FF, +14.3 ps at TT, +19.5 ps at SS, both modes | met |
| core_clk skew | 80 ps | 59.4 ps at SS, 47.3 ps at FF | met |
| core_clk insertion at SS | at most 350 ps | 331.1 ps (230.5 ps at FF) | met |
| lane capture setup and hold | slack >= 0 | setup 170.3 ps, hold 157.1 ps or more at both corners | met |
| lane clock-to-data skew | within +/-60 ps | 11.8 to 22.7 ps at SS, 8.9 to 14.9 ps at FF | met |
| data slew | 320 ps | none over; worst 301.4 ps at FF; capture scan enables at most 158.3 ps | met |
| clock-pin slew | 60 ps at TT | 57.5 ps, none over | met |
| SLVT share | at most 28% of cells | 7.55% | met |
| static IR drop | 3% per rail | 1.01% on VDD, 0.96% on VSS (SRAM power from `power.macro_mw`, an estimate) | met |
| power at the workload | reported | 147.4 mW at TT (estimate: SRAM power from `power.macro_mw`, no glitch power) | reported |
| parasitics | every loaded net extracted | all | met |
| routing | no violation, short or open | none | met |
| DRC, LVS, antenna | clean | pass; the DRC deck ran on 114 of the die's 570 windows, LVS traced metal and vias to the cells' pins with no device extracted, and ASAP7 has no antenna rules | met as far as run |
| outline | die_area_um2 at most 54,731 | 54,730.4 (295.920 x 184.950 um, fixed) | met |
| starting utilization (core less keep-out) | 54% | 53.73% | met |
| size | about 50,000 placed cells | 88,566 placed, 77% over; the specification's corrected plan is 95,574 cells by unit (87,751 flat) | over the estimate; plan corrected |
| macros | 6 x 128x64, 9 x 256x128 | 6 and 9 | met |
| scan | 11 chains by domain | 8 core chains and 3 lane chains of 554, SDFL first; shift simulation passes on all 11 chains of the final netlist | met |
| RTL comparison | proved | 13,018 of 13,018 registers, 35 outputs and 2,127 macro inputs proved, no `[[retimed]]` group | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 100% and 100% | met |
| hand-off views | LEF, Liberty at SS/TT/FF, SDC of both modes | committed from run 20 and rebuilt equal in run 21; the models agree with the block within 0.7 ps in the model's conditions (`make model-compare`, run 20) | met |

The SRAM macros have typical views only and are timed at every corner with
10% of derate in place of the 5% OCV of the cells, so slacks on paths through
them, and the power and drop figures, are estimates. No port arc of the
timing models passes an SRAM (`make sram-trace`).

## Release 1.0

Release 1.0 is commit `f7c47b3`. Its `views/` hold the
LEF abstract, the Liberty models at SS, TT and FF and the SDC of both modes
from run 20, and its integration notes and lane report give run 20's
figures, which are run 21's too. Release 1.0 is built from its commit in an
empty build folder:

    git checkout f7c47b3
    make place global-route detail-route eco final gds views
    make signoff RELEASE=1

Run 21 did exactly this at eight threads in 2 hours 25 minutes; detailed
routing and the ECO held 34 GB. The figures above are that run's.

## Release 1.1

Release 1.1 keeps the ports, outline, pins, clocks, targets and outputs of
1.0 cycle for cycle; the bench passes on the same expected data. Its changes
come from the power and size record of release 1.0
(`runs/power_record_run21.rst`):

- each SRAM is clocked through its own clock gate, opened by its enables (a
  history macro is enabled in 8.4% of the workload's cycles, an aligner
  macro in about 50%); the saving rests on the macros' typical-only Liberty
  views, which charge the clock pin's energy on every edge;
- each lane FIFO entry and each servo output entry has a clock gate in place
  of its load enable (1,792 load-enable bits removed);
- the SRAM gates are balanced ahead of the flops at SS (60 ps in run 23, 40
  ps in the flow since), since every SRAM input takes 50 ps of
  hold; the delay stages of the tree are BUFx4;
  register leaves are bounded to 16 flops within 40 um; the scan chains are
  reordered by clock leaf after the tree;
- placement holds fanout to 48 loads and slew and load to 80% of their
  limits, setup is repaired with a 20 ps margin after the tree and after a
  resistance-aware global route, and the ECO repairs whenever setup is under
  15 ps or hold under 6 ps, after swapping data cells to slower threshold
  flavours where their slack allows;
- 446 spare cells for metal-only fixes (`doc/integration.rst`, Spare cells).

`runs/routed_run23.png` is run 23's routed design, drawn as the picture above;
the resistance-aware global route puts far more wire on M6 (purple) and M7
(dark grey) than in run 20.

The goals of release 1.1 are sign-off goals in `signoff/barwing_xtp.toml`.
The figures of run 23 are below beside release 1.0's; the run record is
`runs/closure_run23.rst`, and the trial that judged each change at the
clock stage and global route is `runs/release11_trial_run22.rst`.

| figure | release 1.0 (run 21, `f7c47b3`) | run 23 (`18b8059`) | run 24 (`da10720`) | goal |
|---|---|---|---|---|
| power at the workload, TT | 147.4 mW | 104.7 mW | 104.5 mW | at most 132.0 mW |
| cells' power: clock network / registers / combinational | 11.0 / 10.9 / 13.0 mW, 34.9 mW | 8.7 / 9.8 / 12.2 mW, 30.6 mW | 8.5 / 9.8 / 12.1 mW, 30.4 mW | at most 31.4 mW |
| macros: Liberty views + `power.macro_mw` | 58.5 + 54.0 mW | 20.1 + 54.0 mW | 20.1 + 54.0 mW | |
| internal / switching / leakage | 78.5 / 12.8 / 2.1 mW | 36.8 / 11.8 / 2.1 mW | 36.6 / 11.8 / 2.1 mW | |
| placed cells (sign-off's count) | 88,566 | 83,770 | 83,761 | |
| placed cells without the spares | 88,566 | 83,281 (489 spares and ties) | 83,272 | at most 84,000 |
| synthesized cells | 87,314 | 82,466 | 82,466 | |
| cell area | 12,861 um2 | 12,548 um2 | 12,547 um2 | |
| starting utilization (floorplan check) | 53.73% | 52.98% | 52.98% | 54% within 2 points |
| hold buffers: scan / SRAM / data / mixed | 865 / 930 / 159 / 803, 2,757 | 199 / 5 / 239 / 42, 485 | 201 / 73 / 188 / 148, 610 | |
| setup at SS, func | +4.7 ps | +24.8 ps | +15.4 ps | at least +15 ps |
| setup at FF, func / at SS, shift | +178.3 / +221.9 ps | +154.1 / +70.2 ps | +180.0 / +67.7 ps | |
| hold at FF, func and shift | +3.0 ps | +8.2 ps | +8.1 ps | at least +6 ps |
| hold at SS | +19.5 ps | +24.8 ps | +22.8 ps | |
| clock-pin slew at TT | 57.5 ps | 36.8 ps | 36.4 ps | at most 50 ps |
| static IR drop, VDD | 1.01% | 0.69% | 0.69% | at most 3% |
| wire, M2 / M3 / M4 / M5 / M6 / M7 | 147 / 188 / 133 / 27 / 32 / 0.8 mm | 136 / 204 / 122 / 34 / 39 / 22 mm | 136 / 204 / 121 / 33 / 38 / 19 mm | |
| total wire | 527 mm | 555 mm | 551 mm | |
| core_clk skew at SS / FF (project check) | 59.4 / 47.3 ps | 80.9 / 54.6 ps | 72.4 / 50.2 ps | 80 ps (requirement) |
| core_clk insertion at SS / FF | 331.1 / 230.5 ps | 308.9 / 205.7 ps | 306.6 / 203.0 ps | at most 350 ps at SS |
| lane clock-to-data skew at SS / FF | 11.8 to 22.7 / 8.9 to 14.9 ps | -38.2 to 30.5 / -12.8 to 18.8 ps | 13.5 to 30.6 / 10.1 to 18.9 ps | within +/-60 ps |
| SLVT share | 7.55% | 4.19% | 3.94% | at most 28% |

Run 23 met every goal and every sign-off check that had something to judge,
but the project's clock tree check failed: 80.9 ps of core_clk skew at SS,
because the SRAM gates came 60 ps ahead of the flops. Run 24 balances them 40
ps ahead and passes it (72.4 ps at SS, 50.2 ps at FF), with every goal met
and every sign-off check passed but `rebuilt`, which compared release 1.0's
views. Its setup at SS, +15.4 ps, is 0.4 ps over its goal, and it came from
the ECO's second closing round: every incremental ECO route of run 24 stopped
on DRT-1231 and was routed again from the guides (`runs/closure_run24.rst`).
Hold buffers rose from 485 to 610, since the SRAM inputs are captured 20 ps
later; the lane inputs carry no shift hold buffers any more
(`runs/shift_reference_trace.rst`), and the lanes' clock-to-data skew is back
near release 1.0's.

## Closed and open

Closed: the specification with the planned cells by unit, the interface, the
review table with each finding's state, the integration notes and the lane
report; the RTL of every unit at full size; the reference model and the
self-checking bench, which times every estimate against its window's last
decision word; mutants and coverage; the flow from synthesis to GDS with the
fixed outline, the designed core clock tree, the lane capture branches, the
scan stitch and the ECO stage on extracted wires in both modes; the hand-off
views and their comparison with the block; release 1.0, signed off in run 21
with `--release` and every project check passing. For release 1.1: the power
and size record of release 1.0 and of run 23, the clock gates with their
unit benches, the goals, the spare cells, the reordered scan chains, the
bounded register leaves, the repair targets, the resistance-aware global
route and the leakage swaps in the ECO, all taken through run 23.

Open:

- Release 1.1 is not made: its release run, a clean checkout of the commit
  with run 24's views and `make signoff RELEASE=1 RECORD=1`, has not ended.
  The integration notes, the lane report, the interface, the specification
  and the review table now give run 24's figures, and run 24's power record
  is `runs/power_record_run24.rst`.
- Every incremental ECO route of run 24 stopped on DRT-1231 at a scan enable
  pin of an untouched net, and each full route from the guides that followed
  read -1.7, +10.6 and +15.4 ps of setup at SS after repairs to +25.1,
  +18.4 and +18.1 ps. The closing rounds (from `f78018b`) repair and route
  again while the result is under the floors, up to two rounds, so a run can
  still end under 15 ps; the router's stop itself is not understood (runs 18
  to 23 routed every ECO in the first attempt). Run 24's +15.4 ps is its best
  and only figure.
- The lanes' clock-to-data skew of run 23 (-38.2 to 30.5 ps at SS, within
  +/-60 ps) came from 60 hold buffers that the ECO's shift round put on the
  data inputs of lanes 0 and 1: with scan_en held, OpenSTA passes no edge
  through a clock gate, so the flow took the shift ports' reference from a
  lane capture flop, 50 ps ahead of the FIFO entry that sign-off takes. The
  shift round now holds the gates' SE pins at 0 before it reads the
  constraints and then equals sign-off's shift figures on run 23
  (`runs/shift_reference_trace.rst`, `92d2024`); in run 24 the shift round
  had nothing to repair and the lanes' skew is 13.5 to 30.6 ps at SS. The views' shift constraints still take their reference pins
  from a session with scan_en held.
- The repair after global routing repairs the worst endpoint alone; it
  stopped at +0.9 ps at SS in run 23 and reached +20.5 ps in run 24. The
  ECO repairs every endpoint under its margin.
- The reordered scan chains add 28.8 mm of wire (65.9 to 94.7 mm between
  chained flops, `build/backend/reports/scan_order.txt`), which the total
  wire of run 23 shows (527 to 555 mm).
- The synthesis area trial (`runs/synth_area_trial.rst`) saved about 4,000
  cells with the history banks mapped for area, and is not taken, since it
  leaves 0.29 points to the utilization floor of the fixed outline.
- The size is 83,281 placed cells without the spares in run 23 against the
  estimated 50,000; the specification plans the cells by unit.
- Mutant 32 survives and cannot be seen at the ports with a reset of any
  length (review row 19).
- When the ECO's incremental route stops on DRT-1231 (runs 17 and 24), the
  second attempt routes every net again from its guides, which takes about
  50 minutes and moves the worst setup path by up to 27 ps (run 24); the
  ECOs of runs 18 to 23 routed in their first attempt. Run 23's ECO took 73
  minutes, both rounds routed.
- Detailed routing and the ECO hold about 34 GB at eight threads, so they run
  alone on a 48 GB machine.
- The 42 lane flops with asynchronous clear (the Gray write pointer, the
  started flag and the run synchronizer of each lane) are on no scan chain,
  as the specification plans.
- Limits: `signoff/barwing_xtp.limits.toml` sets cells = 100000 while the
  requirements estimate about 50,000 placed cells, a looser figure than the
  requirement.

## RTL freeze

The RTL was frozen at commit `d3628a8` for release 1.0. Release 1.1 changes
it for the clock gates alone (review rows 20 to 23), and the RTL comparison,
bench, mutants and coverage pass as before. The die is 295.920 um by 184.950
um (die_area_um2 = 54,730.4), sized once at RTL freeze for 54% starting
utilization of the core less the keep-out at an aspect ratio of 1.6:1, and
the floorplan takes these dimensions as fixed values. The floorplan check
reports each netlist's starting utilization against 54% within 2 points
(53.73% in release 1.0, 52.98% with the 1.1 clock gates).

## Building

| command | what it does |
|---|---|
| `make ci` | the test command, also run by `.ci/run`: sign-off's lock, design, bench, mutants and coverage checks, the bench rule test, the flow through detailed placement, the constraint, floorplan and scan checks and their failing-input tests, and `signoff run --early` on the placed database |
| `make place` | synthesis, scan insertion, floorplan, macros, pins, power grid, taps, global placement, scan stitching, repair and detailed placement, in `build/flow/barwing_xtp` |
| `make unit-cells` | each unit synthesized alone, with the cells by unit against the flat count |
| `make check`, `make test-check` | floorplan and scan targets on the placed design (starting utilization among them), and the same check failing on a moved macro and on a netlist grown by two banks after the outline was sized |
| `make test-constraints` | the stitch stage's constraint check failing on a constraint that names nothing and on lane data without input delay |
| `make test-bench-rules` | the bench's queued-estimate rule passing at the fixed latency and failing one cycle under it |
| `make netlist-checks`, `make check-netlist-fails` | scan shift simulation through every chain, four-state reset simulation, and both failing on broken netlists |
| `make cts repair global-route detail-route eco final gds` | the back end from the placed database, in `build/backend`; `eco` swaps data cells to slower threshold flavours where their slack allows (func only), repairs slew, setup and hold on the extracted routed block in both modes and routes it again, with up to two closing func rounds while the func result is under the setup or hold floor |
| `make views` | the LEF abstract, the Liberty models at SS, TT and FF, the netlist, the SPEF and the SDC of each mode, in `build/backend/views` |
| `make views-commit` | copies the LEF, the Liberty models and the SDC files to `views/` |
| `make model-compare RUN=...`, `make lane-doc RUN=...` | the timing models against the block's own timing at each corner, and `doc/lane_report.rst` from the lane report |
| `make sram-trace`, `make test-sram-trace` | the final netlist traced for port paths through an SRAM macro with no flop between, and the same trace failing on a database with one in each direction |
| `make backend-checks`, `make test-backend-checks` | clock tree skew and insertion, lane report, SLVT share, capture flop slew, hold buffers by class and clock wire by layer, and the same checks failing on bad inputs |
| `make signoff` | the GDS and views, then the whole `signoff` run (logged in `build/backend/logs/signoff.log`) beside `make check`, the back-end checks and both netlist simulations on the final netlist, with PASS or FAIL for each and a failure at the end if any failed; `RECORD=1` adds `--record`, which writes the main figures to `runs/signoff.csv`, and `RELEASE=1` adds `--release`, which holds the run to the release bars with nothing open |
| `make routed-image` | `runs/routed.png` from the final GDS |
| `make power-record`, `make test-power-record` | the power and size record of a signed-off run from sign-off's power table, activity and the final database (`RECORD_RUN`, `RECORD_SIGNOFF`, `RECORD_ODB`, `RECORD_OUT`), and the record failing on a power table with a macro's line removed |

A stage reruns only when the content that it reads changes. Tools: the
`signoff` command (the project's sign-off, required), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Detailed routing
holds about 34 GB at eight threads.

Only SIGNOFF PASS counts as signed off. The project's own checks are the
floorplan and scan check, the constraint check in the flow, the bench, the
scan shift and reset simulations, and on the routed block the clock skew and
insertion, lane clock-to-data, SLVT share and capture flop slew scripts. The
design is flat, so there is no timing across levels to check.

## Documents

`doc/specification.rst` is the specification with its floorplan, clocking and
the planned cells by unit; `doc/interface.rst` states what is seen at the
ports and registers; `doc/integration.rst` holds the integration notes;
`doc/lane_report.rst` the lane capture report of run 24; `doc/design_review.rst` the
review findings and the surviving mutants with the tests or runs that cover
them; `runs/` the run table and a record of each run that decided something.
