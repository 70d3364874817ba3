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

The picture is the routed design of run 18, drawn from its GDS by
`make routed-image`, with M3 to M7 shown (M3 green, M4 orange, M5 red, M6
purple, M7 dark grey) and the row rails left out. The white regions are the
nine history banks along the south edge and the six aligner memories in the
west; the notch at the southwest corner is the keep-out for the channel's
sample PLL.

**Status: signed off at commit `12e246e` (run 18); release 1.0 not made.**
Run 18 built that commit with make from a clean checkout in an empty build
folder, from synthesis through placement, the designed clock trees, routing,
the ECO stage on extracted wires, GDS and the views, and `make signoff
RECORD=1` ended in SIGNOFF PASS (27 checks passed, none open) with every
project check passing. The record is `runs/closure_run18.rst`, and the
sign-off figures are in `runs/signoff.csv`. Since then the clock stage orders
the lane capture flops by name, so that a rebuild can repeat (see
"Release"). No routed run of that flow has finished yet. It moves capture
flops, so its views are not expected to equal the committed views of run 18,
and `rebuilt` is on the pending list until new views are committed.

## Targets and results

Every figure is from run 18 on commit `12e246e`, sign-off's own or, where
sign-off does not measure it, the project's check named in the record.

| target | required | measured | state |
|---|---|---|---|
| throughput | 12 samples per cycle | 12.00 (bench run `workload`) | met |
| core_clk setup at SS, OCV | slack >= 0 at 1.0 GHz | +18.9 ps (TT +133.5 ps, FF +178.7 ps; shift mode +220.3 ps at SS) | met |
| hold at every corner | slack >= 0 | +3.1 ps at FF, +13.6 ps at TT, +18.7 ps at SS, both modes | met |
| core_clk skew | 80 ps | 59.1 ps at SS, 47.2 ps at FF | met |
| core_clk insertion at SS | at most 350 ps | 331.6 ps (230.9 ps at FF) | met |
| lane capture setup and hold | slack >= 0 | setup 170.5 ps, hold 156.7 ps or more at both corners | met |
| lane clock-to-data skew | within +/-60 ps | 11.8 to 23.1 ps at SS, 9.1 to 15.2 ps at FF | met |
| data slew | 320 ps | none over; worst 301.9 ps at FF; capture scan enables at most 165.0 ps | met |
| clock-pin slew | 60 ps at TT | 44.7 ps, none over | met |
| SLVT share | at most 28% of cells | 7.55% | met |
| static IR drop | 3% per rail | 1.01% on VDD, 0.96% on VSS (SRAM power from `power.macro_mw`, an estimate) | met |
| power at the workload | reported | 147.4 mW at TT (estimate: SRAM power from `power.macro_mw`, no glitch power) | reported |
| parasitics | every loaded net extracted | all | met |
| routing | no violation, short or open | none | met |
| DRC, LVS, antenna | clean | pass; the DRC deck ran on 114 of the die's 570 windows, LVS traced metal and vias to the cells' pins with no device extracted, and ASAP7 has no antenna rules | met as far as run |
| outline | die_area_um2 at most 54,731 | 54,730.4 (295.920 x 184.950 um, fixed) | met |
| starting utilization (core less keep-out) | 54% | 53.73% | met |
| size | about 50,000 placed cells | 88,562 placed, 77% over; the specification's corrected plan is 95,574 cells by unit (87,751 flat) | over the estimate; plan corrected |
| macros | 6 x 128x64, 9 x 256x128 | 6 and 9 | met |
| scan | 11 chains by domain | 8 core chains and 3 lane chains of 554, SDFL first; shift simulation passes on all 11 chains of the final netlist | met |
| RTL comparison | proved | 13,018 of 13,018 registers, 35 outputs and 2,127 macro inputs proved, no `[[retimed]]` group | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 100% and 100% | met |

The SRAM macros have typical views only and are timed at every corner with
10% of derate in place of the 5% OCV of the cells, so slacks on paths through
them, and the power and drop figures, are estimates.

## Release

Release 1.0 is the design of run 18 with its hand-off views. `views/` holds
the LEF abstract, the Liberty models at SS, TT and FF and the SDC of both
modes, written by `make views` from run 18's final database and copied by
`make views-commit`; `[[rebuilt]]` entries hold them equal to the views that
each sign-off run builds. GDS, netlist and SPEF are built by `make views`,
never committed. The integration notes (`doc/integration.rst`) and the lane
report (`doc/lane_report.rst`) give run 18's figures, and the timing models
agree with the block as shown there.

Release 1.0 is not made. Its first release run (run 19, commit `31a9fbd`)
built the same synthesized netlist and placed database as run 18, byte for
byte, but a different clock tree database: the clock stage ordered each
bit's capture flops by the text of their object handles, which changes from
run to run (`runs/release_run19_stopped.rst`). The stage now orders them by
name. Two runs side by side of the clock stage, the post-tree repair and
global routing on run 18's placement wrote equal databases at each stage;
detailed routing and the later stages have not been compared. The change moves capture flops, so the committed views of
run 18 can no longer be rebuilt, and `rebuilt` is on the pending list until
the views of a run of the corrected flow are committed. The release run
then follows from a clean checkout of that commit. Run 20, the first routed
run of the corrected flow (commit `29beff3`, `runs/run20_in_progress.rst`),
repeated the earlier databases exactly through global routing, and its
sign-off run ended in SIGNOFF OPEN with 28 checks passed and only `rebuilt`
open (setup +4.7 ps at SS, hold +3.0 ps at FF). Its project checks had not
finished, and its views are not yet committed.

## Closed and open

Closed: the specification with the planned cells by unit, the interface, the
review table with each finding's state, the integration notes and the lane
report; the RTL of every unit at full size; the reference model and the
self-checking bench, which times every estimate against its window's last
decision word; mutants and coverage; the flow from synthesis to GDS with the
fixed outline, the designed core clock tree, the lane capture branches, the
scan stitch by clock net and the ECO stage on extracted wires in both modes;
the hand-off views and their comparison with the block; sign-off of run 18
with every check passing.

Open:

- Release 1.0 and the committed views of a run of the corrected clock
  stage (see above); `rebuilt` is pending until then. The figures above are
  run 18's, on commit `12e246e`, before that correction.
- The size is 88,562 placed cells against the estimated 50,000, 77% over;
  the specification plans 95,574 cells by unit, measured, with the reason for
  each unit's excess, and `LAGS` is at its lowest accepted value.
- Mutant 32 survives and cannot be seen at the ports with a reset of any
  length (review row 19).
- Hold margin at FF is +3.1 ps. The ECO repairs hold with a 3 ps margin on
  the flow's extraction, and sign-off read the same figure.
- When the ECO's incremental route stops on DRT-1231 (run 17), the second
  attempt routes every net again from its guides, which took 52 minutes;
  run 18's ECO routed in its first attempt.
- Detailed routing holds about 34 GB at eight threads, so it runs alone on a
  48 GB machine.
- The 42 lane flops with asynchronous clear (the Gray write pointer, the
  started flag and the run synchronizer of each lane) are on no scan chain,
  as the specification plans.
- Limits: `signoff/barwing_xtp.limits.toml` sets cells = 100000 while the
  requirements estimate about 50,000 placed cells, a looser figure than the
  requirement.

## RTL freeze

The RTL is frozen at commit `d3628a8`; no file under `rtl/` has changed since.
The die is 295.920 um by 184.950 um (die_area_um2 = 54,730.4), sized once at
RTL freeze for 54% starting utilization of the core less the keep-out at an
aspect ratio of 1.6:1 from the scan netlist's measured areas (12,460.05 um2 of
cells and 14,325.70 um2 of macros). The floorplan now takes these dimensions
as fixed values, and the floorplan check reports each netlist's starting
utilization against 54% (53.73% in run 18).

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
| `make cts repair global-route detail-route eco final gds` | the back end from the placed database, in `build/backend`; `eco` repairs slew, setup and hold on the extracted routed block in both modes and routes it again |
| `make views` | the LEF abstract, the Liberty models at SS, TT and FF, the netlist, the SPEF and the SDC of each mode, in `build/backend/views` |
| `make views-commit` | copies the LEF, the Liberty models and the SDC files to `views/` |
| `make model-compare RUN=...`, `make lane-doc RUN=...` | the timing models against the block's own timing at each corner, and `doc/lane_report.rst` from the lane report |
| `make backend-checks`, `make test-backend-checks` | clock tree skew and insertion, lane report, SLVT share, capture flop slew and hold buffers by class, and the same checks failing on bad inputs |
| `make signoff` | the GDS and views, then the whole `signoff` run (logged in `build/backend/logs/signoff.log`), `make check`, the back-end checks and both netlist simulations on the final netlist, with PASS or FAIL for each and a failure at the end if any failed; `RECORD=1` adds `--record`, which writes the main figures to `runs/signoff.csv`, and `RELEASE=1` adds `--release`, which holds the run to the release bars with nothing open |
| `make routed-image` | `runs/routed.png` from the final GDS |

A stage reruns only when the content that it reads changes. Tools: the
`signoff` command (the project's sign-off, required), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Detailed routing
holds about 38 GB at eight threads.

Only SIGNOFF PASS counts as signed off. The project's own checks are the
floorplan and scan check, the constraint check in the flow, the bench, the
scan shift and reset simulations, and on the routed block the clock skew and
insertion, lane clock-to-data, SLVT share and capture flop slew scripts. The
design is flat, so there is no timing across levels to check.

## Documents

`doc/specification.rst` is the specification with its floorplan, clocking and
the planned cells by unit; `doc/interface.rst` states what is seen at the
ports and registers; `doc/integration.rst` holds the integration notes;
`doc/lane_report.rst` the lane capture report of run 18; `doc/design_review.rst` the
review findings and the surviving mutants with the tests or runs that cover
them; `runs/` the run table and a record of each run that decided something.
