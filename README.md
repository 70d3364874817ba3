# Barwing-XTP

Barwing-XTP is the multi-reader cross-track profile estimator of a TDMR disk
controller SoC. It takes the samples of the head's three readers on three
source-synchronous DDR lanes and the written bits of the center track and both
adjacent tracks on a decision stream, correlates them, keeps sliding sums over
the last 256 windows, fits each reader's track sensitivities with a fixed-point
recursive least-squares solver, and sends each reader's cross-track offset and
fit quality to the servo controller. It is one flat block in ASAP7 at a 1.0
GHz core clock, with the top module `barwing_xtp`.

The sources build two configurations, which differ in the lags per
reader-track pair. `barwing_xtp` (`LAGS` = 6, 9 fakeram_256x128 and 6
fakeregfile_128x64 macros) is released as 1.0, 1.1 and 1.2, each built from
its own commit. `barwing_xtp12` (`LAGS` = 12, the `XTP_LAGS` define of
`designs/barwing_xtp12.json`, 18 fakeram_256x128 and 6 fakeregfile_128x64) is
the derivative that main's flow builds. Both keep the same ports, clocks,
modes, pin edges, targets and interface, and the ID register tells them apart
(0x7B06 and 0x7B0C).

![placed layout of barwing_xtp12](runs/floorplan_lags12_a_placed.png)

The picture is the placed derivative (run 32, equal to run 33 on the frozen
outline), drawn by `make image`: the 18 history macros as nine bank pairs
along the south and north edges, the correlator band between them, the six
aligner memories in the west beside the lanes, and the keep-out for the
channel's sample PLL at the southwest corner (hatched). The routed picture of
the derivative is `runs/routed_lags12_run38.png` (run 38), and that of
release 1.1 is `runs/routed.png`.

**Status: `barwing_xtp12` is not signed off.** Run 38 (the flow of commit
`07c24d4`, on run 37's routed database of commit `d58b628`) took it through
the ECO, final database, GDS and views, and its whole sign-off run ended
SIGNOFF FAIL with 29 checks passed and two failed, neither of the layout:
`rebuilt`, since no view of the derivative is committed under
`views/barwing_xtp12/`, and `record`, since no record run (`--record`) of
the derivative has been made. Electrical, slack, goals, clocks, DRC, LVS,
IR drop and routing passed in every mode and corner
(`runs/routed_lags12_run38.rst`). Of the project's checks in `make
signoff`, the floorplan and scan check, the scan shift and reset simulations
and the assertion runs passed, and `make backend-checks` failed on two
items: lane 0's clock-to-data skew at SS is 60.3 ps against +/-60 ps, and one
buffer of the core clock tree has no load. Its RTL is frozen at commit
`a364a8a` with its outline, 370.224 x 231.390 um. **The 6-lag releases are
signed off at their commits:** release 1.2 is commit `a880232` (release run
29), release 1.1 commit `ec21baf` (release run 25) and release 1.0 commit
`f7c47b3` (release run 21), each with SIGNOFF PASS under `--release` (see
Releases). On main the 6-lag configuration keeps its function checks.
`signoff/pending` holds no row. `runs/signoff.csv` holds the records of
runs 24 (release 1.1) and 26 (release 1.2).

## Targets and results of barwing_xtp12

The figures are those of run 38's sign-off run (`signoff` 1.6d, by `make
signoff` on the flow of commit `07c24d4`) and of the project's checks in it,
on the routed and extracted block, unless a row names another source. The
test command passed 17 of 17 steps on a clean clone of commit `07c24d4`.

| target | required | measured | state |
|---|---|---|---|
| throughput | 12 samples per cycle | 12 (sign-off's bench goal; bench run `lags12/workload`) | met |
| estimate latency against the mask capture | under 192 cycles after the window's last decision word | 177 cycles in every run of the 12 (165 at 6 lags) | met |
| core_clk setup at SS, OCV | slack >= 0 at 1.0 GHz; goal +15 ps | +21.0 ps in func (sign-off's goal item 0.020994 ns); +19.4 ps in shift | met |
| hold | slack >= 0; goal +6 ps at FF | +8.1 ps at FF in func and in shift; +31.5 ps at SS | met |
| slew and load | the kit's 320 ps | no pin over in either mode at any corner; worst 302.9 ps at SS | met |
| routing | no violation, short or open | 0 violations, 0 shorts, 0 opens of 110,911 signal nets; 774,239 um after detailed routing (run 37), 774,329 um at sign-off | met |
| core_clk skew | 80 ps | 66.9 ps at SS, 45.3 ps at FF (project check) | met |
| core_clk insertion at SS | at most 350 ps | 304.0 ps (project check) | met |
| lane capture and clock-to-data skew | slack >= 0, within +/-60 ps | capture slack >= 122.3 ps at SS and 156.3 ps at FF; clock-to-data skew 19.5 to 60.3 ps, lane 0 at 60.3 ps at SS (project check) | missed by 0.3 ps at SS in lane 0 |
| clock-pin slew | 60 ps at TT; goal 50 ps | 38.9 ps at TT (sign-off's goal item) | met |
| SLVT share | at most 28% of cells | 3.74% (4,057 of 108,582) | met |
| static IR drop | 3% per rail, counting 90 mW of macros | 0.74% on VDD, 0.71% on VSS | met |
| power | none set | 158.8 mW at TT on the workload (macros and cells; cells 42.1 mW) | recorded |
| outline | 1.6:1, 54% starting utilization of the core less the keep-out | 370.224 x 231.390 um (1.600:1, die_area_um2 85,666.1), 53.96% | met (floorplan check) |
| keep-out, pin edges, layers, macro pairs | as the specification | floorplan and scan check passes on the final database | met |
| size | about 65,000 cells (the requirements' 50,000 at 8 lags, scaled to 12) | 108,582 placed after the ECO (97,723 without buffers and ties); the specification's corrected plan is 105,826 | over the estimate; plan corrected (`runs/first_synthesis_lags12.rst`) |
| macros | 6 x 128x64, 18 x 256x128 | 6 and 18 | met |
| scan | 11 chains by domain | 8 core and 3 lane chains; shift simulation through every chain of the final netlist passes | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (mutant 110 survives) | met |
| coverage | 90% of lines and branches | 100% and 100% (891 lines, 330 branches) | met |
| DRC, LVS, views | clean, handed over | DRC deck (183 of 912 windows, as sign-off draws them) and LVS pass; views built, not committed, so sign-off's `rebuilt` check fails | views open |
| clock tree cells | every cell serving the function | one BUFx16f of the core branch tree (`core_clk_hub_1_0_2_2_buffer`) drives no load since the tree stage | open |

The 6-lag configuration's function checks on main pass in the test command
on a clean clone of commit `07c24d4`: 11 bench runs, mutants 30 of 30 and 20
of 20, coverage 100% of 890 lines and 328 branches.

## Releases

Each release of the 6-lag block is built from its own commit in an empty
build folder. Main's flow builds the derivative, and release 1.2's patch on
1.1's database and the committed 6-lag views have left main, so no release
is rebuilt from main.

| release | commit | tag, where a clone has it | build from the commit |
|---|---|---|---|
| 1.0 | `f7c47b3` | `release-1.0` | `make place global-route detail-route eco final gds views`, then `make signoff RELEASE=1` |
| 1.1 | `ec21baf` | `release-1.1` | `make place global-route detail-route eco final gds views`, then `make signoff RELEASE=1` |
| 1.2 | `a880232` | `release-1.2` | `make signoff RELEASE=1` |

A clone of the repository holds no tags, so a release is checked out by its
commit (here release 1.1):

    git clone --no-tags REPOSITORY barwing-xtp
    cd barwing-xtp
    git checkout ec21baf
    make place global-route detail-route eco final gds views
    make signoff RELEASE=1

A fix to a release is made on a branch from its commit (for example `git
checkout -b release-1.1-fix ec21baf`), and main is not changed for it.

In commit `a880232`, `make signoff RELEASE=1` builds release 1.1, then the
change and its views, and signs off the change with
`signoff/barwing_xtp_eco.toml`; 1.1's files keep their content, so its
databases are rebuilt equal to run 25's. Run 29 built 1.2 so, in stages
(place, global route, detailed route, 1.1's ECO by its file
`build/backend/6_3_eco.odb`, final, gds, views, the change, sign-off;
`runs/release_run29.rst`), in 5 h 12 min of stage time at the flow's thread
counts (six for placement, eight for the back end).

Release 1.0 (commit `f7c47b3`) holds run 20's views, integration notes and
lane report; its release run, run 21, took 2 hours 25 minutes at eight
threads (`runs/release_run21.rst`). Release 1.1 (commit `ec21baf`) holds run
24's; its release run, run 25, took 5 h 41 min at the same threads, most of it
in the ECO (`runs/release_run25.rst`). Detailed routing and the ECO hold
about 34 GB.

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
- the SRAM gates are balanced 40 ps ahead of the flops at SS, since every
  SRAM input takes 50 ps of hold; the delay stages of the tree are BUFx4;
  register leaves are bounded to 16 flops within 40 um; the scan chains are
  reordered by clock leaf after the tree;
- placement holds fanout to 48 loads and slew and load to 80% of their
  limits, setup is repaired with a 20 ps margin after the tree and after a
  resistance-aware global route, and the ECO repairs whenever setup is under
  15 ps or hold under 6 ps, after swapping data cells to slower threshold
  flavours where their slack allows, with up to two closing rounds;
- 446 spare cells for metal-only fixes (`doc/integration.rst`, Spare cells).

The goals of release 1.1 are sign-off goals in `signoff/barwing_xtp.toml` of
its commit,
beside the project's size report for the cells without spares. The records
are `runs/power_record_run21.rst` and `runs/power_record_run24.rst` (power by
group, unit and register group, cells and area by class, wire by layer),
`runs/closure_run24.rst`, and the trial that judged each change at the clock
stage and global route, `runs/release11_trial_run22.rst`.

| figure | release 1.0 (run 21, `f7c47b3`) | release 1.1 (run 25, `ec21baf`; equal to run 24) | goal |
|---|---|---|---|
| power at the workload, TT | 147.4 mW | 104.5 mW | at most 132.0 mW |
| cells' power: clock network / registers / combinational | 11.0 / 10.9 / 13.0 mW, 34.9 mW | 8.5 / 9.8 / 12.1 mW, 30.4 mW | at most 31.4 mW |
| macros: Liberty views + `power.macro_mw` | 58.5 + 54.0 mW | 20.1 + 54.0 mW | |
| internal / switching / leakage | 78.5 / 12.8 / 2.1 mW | 36.6 / 11.8 / 2.1 mW | |
| leakage at TT / SS before and after the ECO's threshold swaps (the ECO's own figures, macros included) | no swaps | 2.116 to 2.073 / 3.288 to 3.026 mW (8,170 swaps in three rounds) | |
| placed cells (sign-off's count) | 88,566 | 83,761 | |
| placed cells without the spares | 88,566 | 83,272 | at most 84,000 |
| cells by class: logic / clock buffers / repair buffers / hold buffers / port buffers / spares and their ties / ties | 80,457 / 1,480 / 3,407 / 2,757 / 123 / 0 / 339 | 76,255 / 1,601 / 4,341 / 610 / 123 / 489 / 339 | |
| hold buffers: scan / SRAM / data / mixed | 865 / 930 / 159 / 803 | 201 / 73 / 188 / 148 | |
| synthesized cells | 87,314 | 82,466 | |
| cell area | 12,861 um2 | 12,547 um2 | |
| starting utilization (floorplan check) | 53.73% | 52.98% | 54% within 2 points |
| setup at SS, func | +4.7 ps | +15.4 ps | at least +15 ps |
| setup at FF, func / at SS, shift | +178.3 / +221.9 ps | +180.0 / +67.7 ps | |
| hold at FF, func and shift | +3.0 ps | +8.1 ps | at least +6 ps |
| hold at SS | +19.5 ps | +22.8 ps | |
| clock-pin slew at TT | 57.5 ps | 36.4 ps | at most 50 ps |
| core_clk skew at SS / FF (project check) | 59.4 / 47.3 ps | 72.4 / 50.2 ps | 80 ps (requirement) |
| core_clk insertion at SS / FF | 331.1 / 230.5 ps | 306.6 / 203.0 ps | at most 350 ps at SS |
| lane clock-to-data skew at SS / FF | 11.8 to 22.7 / 8.9 to 14.9 ps | 13.5 to 30.6 / 10.1 to 18.9 ps | within +/-60 ps |
| SLVT share | 7.55% | 3.94% | at most 28% |
| static IR drop, VDD | 1.01% | 0.69% | at most 3% |
| wire, M2 / M3 / M4 / M5 / M6 / M7 | 147 / 188 / 133 / 27 / 32 / 0.8 mm | 136 / 204 / 121 / 33 / 38 / 19 mm | |
| total wire | 527 mm | 551 mm | |
| clock wire, trunk / leaf (M4 to M7 share) | not recorded | 15.2 / 27.1 mm (98% / 79%) | |

### Release 1.1 targets and results

Every figure of this table is from run 25 on commit `ec21baf`, the release
run of 1.1, and equal to run 24's: sign-off's own or, where sign-off does not measure it, the
project's check named in the records.

| target | required | measured | state |
|---|---|---|---|
| throughput | 12 samples per cycle | 12.00 (bench run `workload`) | met |
| core_clk setup at SS, OCV | slack >= 0 at 1.0 GHz | +15.4 ps (TT +131.3 ps, FF +180.0 ps; shift mode +67.7 ps at SS) | met |
| hold at every corner | slack >= 0 | +8.1 ps at FF, +15.8 ps at TT, +22.8 ps at SS, both modes | met |
| core_clk skew | 80 ps | 72.4 ps at SS, 50.2 ps at FF | met |
| core_clk insertion at SS | at most 350 ps | 306.6 ps (203.0 ps at FF) | met |
| lane capture setup and hold | slack >= 0 | setup 172.4 ps, hold 150.0 ps or more at both corners | met |
| lane clock-to-data skew | within +/-60 ps | 13.5 to 30.6 ps at SS, 10.1 to 18.9 ps at FF | met |
| data slew | 320 ps | none over; worst 299.5 ps at SS; capture scan enables at most 177.7 ps | met |
| clock-pin slew | 60 ps at TT | 36.4 ps, none over | met |
| SLVT share | at most 28% of cells | 3.94% | met |
| static IR drop | 3% per rail | 0.69% on VDD, 0.66% on VSS (SRAM power from `power.macro_mw`, an estimate) | met |
| power at the workload | reported | 104.5 mW at TT (estimate: SRAM power from Liberty and `power.macro_mw`, no glitch power) | reported |
| parasitics | every loaded net extracted | all | met |
| routing | no violation, short or open | none | met |
| DRC, LVS, antenna | clean | pass; the DRC deck ran on 114 of the die's 570 windows, LVS traced metal and vias to the cells' pins with no device extracted, and ASAP7 has no antenna rules | met as far as run |
| outline | die_area_um2 at most 54,731 | 54,730.4 (295.920 x 184.950 um, fixed) | met |
| starting utilization (core less keep-out) | 54% | 52.98% | met |
| size | about 50,000 placed cells | 83,761 placed (83,272 without the 489 spare cells and ties), 68% over; the specification's corrected plan is 95,574 cells by unit | over the estimate; plan corrected |
| macros | 6 x 128x64, 9 x 256x128 | 6 and 9 | met |
| scan | 11 chains by domain | 8 core chains and 3 lane chains of 554, SDFL first; shift simulation passes on all 11 chains of the final netlist | met |
| RTL comparison | proved | 13,033 of 13,033 registers' next states, 35 outputs and 2,127 macro inputs proved, no `[[retimed]]` group | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 100% and 100% | met |
| hand-off views | LEF, Liberty at SS/TT/FF, SDC of both modes | committed from run 24 and rebuilt equal in run 25; the models agree with the block within 0.8 ps in the model's conditions (`runs/model_compare_run24.txt`) | met |

The SRAM macros have typical views only and are timed at every corner with
10% of derate in place of the 5% OCV of the cells, so slacks on paths through
them, and the power and drop figures, are estimates. No port arc of the
timing models passes an SRAM (`make sram-trace`, run 24); the one figure of
the models that rests on an SRAM view is the minimum core_clk tree path,
which ends at an aligner SRAM's clock pin.

### Release 1.2: the reader mask

Release 1.2 adds `READER_MASK` (register 0x08, "Barwing-XTP interface",
Section Reader mask): while bit N is set, reader N's estimates are neither
written to the output FIFO nor counted in `EST_DROPS`. It is built as an ECO
on release 1.1's final database, which make rebuilds from the unchanged 1.1
RTL and scripts: `eco/rtl.patch` (with the model's and case generator's
patches) is applied to a copy of the sources, the copy is synthesized as 1.1
is, `eco/map_spares.py` wires the change onto 56 of 1.1's spare cells and
taps of its netlist, and `eco/route.tcl` routes the 88 nets whose pins change
with every other net held as special wiring. The same cells stay in the same
places; only M1 to M4 and V1 to V3 change. The change's configuration,
`signoff/barwing_xtp_eco.toml`, carries the same locked limits, a `[frozen]`
table on 1.1's database, 1.1's goals and the change's own (no cell added,
removed, moved or resized, at most the patch table's 88 nets rerouted).

| figure | release 1.1 (run 25, `ec21baf`) | release 1.2 (run 29, `a880232`; equal to candidate run 26, `ca8b87b`) |
|---|---|---|
| spares used | none | 56 of 446: 7 SDFHx1 flops, 9 AO22x1, 8 NAND2x1, 14 NOR2x1, 16 INVx2, 2 BUFx2 (no clock gate) |
| nets routed again | | 88: 56 new, 21 existing nets that gain or lose a pin, 11 spare tie nets |
| masks changed against 1.1 | | 7: M1 (via landings), V1, M2, V2, M3, V3, M4; V4 and above unchanged |
| placed cells, cell area | 83,761, 12,547 um2 | 83,761, 12,547 um2 |
| setup at SS func / shift | +15.4 / +67.7 ps | +15.2 / +67.6 ps |
| hold at FF, both modes | +8.1 ps | +8.0 ps |
| new paths, worst setup at SS | | +23.1 ps (into a mask flop) |
| clock-pin slew at TT | 36.4 ps | 36.4 ps |
| power / cells' power at TT | 104.51 / 30.41 mW | 104.52 / 30.42 mW |
| wire M2 / M3 / M4 | 136.32 / 204.18 / 121.32 mm | 136.67 / 204.77 / 122.24 mm |

The spares, their functions and nets are listed in
`build/eco/reports/patch_table.txt` of a build, the new and touched paths
before and after in `build/eco/reports/paths.txt`, and the layers in
`build/eco/reports/layers.txt`; the trials that set the spare table are in
`runs/reader_mask_trials.rst`. The 1.2 views are in `views/1.2/` of commit
`a880232` (their LEF equals 1.1's but for its first line); their models agree
with the block of run 26 within 0.8 ps in the model's conditions, as 1.1's do
(`runs/model_compare_run26.txt`).

The cells by class and the wire by layer are from the power records; the
hold buffers, skew, insertion, lane skew, SLVT share and clock wire are from
the project's back-end checks. Run 23, the first routed 1.1 candidate, met
every goal but failed the project's clock tree check (80.9 ps of skew at SS,
with the SRAM gates 60 ps ahead of the flops); its record is
`runs/closure_run23.rst`.

## Closed and open

Closed on main: the product line's sources, which hold the reader mask in
the RTL, the model and the case generator, with `LAGS` from the `XTP_LAGS`
define; each configuration's bench runs in its own case folders (the 12-lag
runs under `tests/cases/lags12/`, with the `saturation` run that reaches the
observation clamp) and each project script that names runs reads its
configuration's run list; the servo stream's assertion from random starts
(below); the specification's section on the derivative (word lengths, the
bank's 30 of 64 cycles, the estimate latency, the corrected cells by unit,
the outline) and the interface's registers of both configurations; the
first synthesis at 12 lags (`runs/first_synthesis_lags12.rst`); two macro
arrangements compared at placement and plan A taken
(`runs/floorplan_lags12.rst`); the outline sized and frozen with the RTL;
the floorplan and scan check for 24 macros and its failing tests; the early
sign-off run; the memory cap on the back-end stages (`make
test-memory-cap`); the repair after global routing on every endpoint under
its margin; the ECO route of the changed nets alone with held nets released
within one row of each changed cell, and its spacing check against the clock
rules (`make test-ndr-spacing`), tried on release 1.1's ECO rounds
(`runs/eco_route_window.rst`); and the views named by level, with the shift
constraints' reference pins taken with the clock gates' SE held at 0
(`runs/derivative_backend_trials.rst`).

Reset crossings in shift mode (`runs/shift_reset_crossings.rst`): each
configuration has two shift entries. One takes `core_rst_n`, which
`scan_mode` passes around the core reset synchronizer, into the enables of
the three clock gate groups that it reaches (the solver's register groups,
the template registers and `LAMBDA`), whose SE `scan_en` holds high while
the chains shift, so the gated clocks run whatever the enable. The other
takes the three lane reset pins into the lane control flops and clock edge
detectors, whose asynchronous clears they are in shift, on no chain, with
the tester holding the reset pins static while shifting (interface and
integration notes, Section Scan). Sign-off's crossings check passes 14 of 14
items on the derivative's placed database and on the scan netlists of both
configurations. In shift the check reports no unlisted crossing and judges no
reset-domain crossing; the rule on the reset pins covers the lane clears.
Releases 1.0 to 1.2 keep their own shift entry at their commits.

The servo stream's assertion on the reader field, which holds the reader
mask's premise that the solver loads `est_word` at least a cycle before
`est_valid` rises, waits until `rst` has been high at a clock edge. Before
the first core reset the reset synchronizer's flops start random, so `rst`
could be low while every register was random, and the workload run with
Verilator's random initial values fired at time 0 in seeds 1, 5, 6, 7 and 9.
The qualifier is a flop that only the assertion reads, so synthesis leaves
it out (the servo stream synthesized alone has the same 1,854 cells with and
without it). `make assertions` runs every bench run of each configuration
with `--assert` from zeros and the workload from random starts in seeds 1 to
11, and all pass, 22 runs at 6 lags and 23 at 12 lags
(`runs/assertion_random_starts.rst`). The qualifier enables the assertion at
the first edge with `rst` high, even when the synchronizer's random start
raised it; every register with a reset is cleared at that edge. Release 1.2
keeps the assertion without the qualifier, and its assertion run starts from
zeros.

Closed for the releases: releases 1.0, 1.1 and 1.2 of `barwing_xtp`, each
signed off in its release run from a clean checkout and an empty build
folder with `--release` and every project check passing (see Releases).

Closed for `barwing_xtp12` in run 38 (`runs/routed_lags12_run38.rst`): the
placement, the clock tree planned for this floorplan, global and detailed
routing (seven passes, no violation, 8,251 s at four threads, 34.97 GB, in run 37),
the ECO rounds, the final database, GDS and views, and every sign-off check
of the layout and timing in both modes and three corners. The slew at the
`scan_mode` loads, the func setup goal and the shift paths from the lane
reset pins are closed by the flow (review rows 43 to 45).

Open for `barwing_xtp12`:

- Sign-off's `rebuilt` check fails: no view of the derivative is committed
  under `views/barwing_xtp12/` (`make views-commit` copies them).
- Sign-off's `record` check fails: `runs/signoff.csv` has no row for
  `barwing_xtp12`, since no run with `--record` (`make record`) has been
  made.
- `make backend-checks` fails on lane 0's clock-to-data skew at SS, 60.3 ps
  against +/-60 ps (lanes 1 and 2: 47.9 and 55.2 ps), and on the clock net
  `core_clk_hub_1_0_2_2`, whose driver, a BUFx16f of the core branch tree,
  has had no load since the tree stage, so the net has no wire and the cell
  serves no function. Both come from the clock tree stage, which the ECO
  does not change.
- The ECO keeps the cells of tight shift paths by their worst path to each
  endpoint; a second path to the same endpoint through other cells is not
  kept. The shift check times the result after the closing rounds and
  records it, and does not repair it.
- The margins over the goals are small: setup in func at SS +21.0 ps
  against +15 ps, hold at FF +8.1 ps against +6 ps; the func round's window route
  lost 15 ps against its repair on one long net, which the closing round
  took back.
- The placer put the solver's cluster in the middle of the band, not beside
  the servo pins as plan A describes; the grid stage removes 91 vias at
  three straps along macro edges, with both supplies still connected.
- The ECO route routes a released net whole, so a long net can still move;
  a clock wire over a new cell's pin would send the round to the reroute
  from the guides, which was not needed in runs 37 and 38.
- Mutant 110 (the read enable of a history bank's macros, which then
  clocks the RAM in idle cycles) survives; the read data used is the same in
  every state the design can reach.
- The size is 108,582 placed cells after the ECO against the scaled
  estimate of about 65,000; the specification plans the cells by unit.
- `make congestion` draws its congestion map in an offscreen OpenROAD GUI
  session, since the router fills the map only there.
- The test command took 36 min 8 s on a clean clone of commit `07c24d4`
  (17 of 17 steps passed), against the 20-minute aim, with `make signoff`
  of run 38 running beside it: the derivative's placement at its four
  threads took 32 min 43 s, while both configurations' function checks
  side by side (2 min 44 s and 5 min 27 s) ran beside it.
- The DRC deck ran on 183 of the die's 912 windows, as sign-off draws them.
- Limits: `signoff/barwing_xtp12.limits.toml` sets cells = 130000, twice the
  scaled estimate, and `signoff/barwing_xtp.limits.toml` cells = 100000
  while the requirements estimate about 50,000 placed cells; both limits are
  looser than the requirements' estimate.

Open for the releases (each at its commit; a fix is made on a branch from
it):

- Release 1.2: the change's route holds every other net's shapes as plain
  special wiring, so the router keeps new wires at the LEF spacing from
  clock nets, not at the double spacing of their non-default rule (sign-off
  checks the LEF's); on run 26's database the nearest patch shape lies
  298 nm from a clock net with a rule, against 36 nm of rule spacing.
- Release 1.1: every incremental ECO route stopped on DRT-1231 at a scan
  enable pin of a net that the round had not touched, and was routed again
  from the guides, which moved the worst setup path by 7 to 27 ps; setup at
  SS, +15.4 ps, is 0.4 ps over its goal. On main the ECO routes only the
  changed nets, and on release 1.1's func round that kept +25.1 ps where the
  reroute read -1.7 ps.
- Release 1.1: 610 hold buffers; the views' shift constraints take their
  reference pins from a session with scan_en held; the repair after global
  routing repairs the worst endpoint alone; the reordered scan chains add
  24.8 mm of wire; the synthesis area trial is not taken; 83,272 placed
  cells without the spares against about 50,000; mutant 32 survives (review
  row 19); detailed routing and the ECO hold about 35 GB at eight threads;
  the 42 lane flops with asynchronous clear are on no scan chain, as the
  specification plans.

## RTL freeze

The derivative's RTL is frozen at commit `a364a8a` (its last RTL change is
commit `bf7f672`), with the outline 370.224 um by 231.390 um
(die_area_um2 = 85,666.1), sized from the scan netlist of run 32 for 54%
starting utilization of the core less the keep-out at 1.6:1 and written into
the flow as fixed values; the floorplan databases equal the sized ones byte
for byte. Later RTL changes need a reason from a report, a review or a
failing test. The floorplan check reports each netlist's starting
utilization against 54% within 2 points (53.96%).

The 6-lag RTL was frozen at commit `d3628a8` for release 1.0, with the die
295.920 um by 184.950 um (die_area_um2 = 54,730.4); release 1.1 changed it
for the clock gates alone and release 1.2 added the reader mask as a patch.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command, also run by `.ci/run` (`scripts/ci.sh`, whose groups `function` and `flow` can be run alone): sign-off's lock, design, bench, mutants and coverage checks of both configurations side by side, the bench rule and case address tests of each configuration, the assertion runs and their failing test, the sign-off inputs check and its failing test, then the derivative's flow through detailed placement, the constraint, floorplan and scan checks and their failing-input tests, and `signoff run --early` on the placed database, with each step's time and the total |
| `make place` | the derivative's synthesis (with the design description's defines), scan insertion, floorplan, macros, pins, power grid, taps, global placement, scan stitching, repair and detailed placement, in `build/barwing_xtp12/flow`, at four threads |
| `make image`, `make congestion` | the placed picture, and a global route of the placed database in a scratch session with its wire length, overflow, setup at SS and congestion map |
| `make unit-cells` | each unit synthesized alone, with the cells by unit against the flat count |
| `make check`, `make test-check` | floorplan and scan targets on the placed design (starting utilization among them), and the same check failing on a moved macro and on a netlist grown by two banks after the outline was sized |
| `make test-constraints` | the stitch stage's constraint check failing on a constraint that names nothing and on lane data without input delay |
| `make test-bench-rules` | for each configuration (`BENCH_DESIGNS`, by default `design.json` and `designs/barwing_xtp12.json`), the bench's queued-estimate rule on its backpressure run, passing at the fixed latency and failing one cycle under it |
| `make netlist-checks`, `make check-netlist-fails` | scan shift simulation through every chain, four-state reset simulation, and both failing on broken netlists |
| `make cts repair global-route detail-route eco final gds` | the back end from the placed database, in `build/barwing_xtp12/backend`, each stage under the memory cap (`MEMORY_CAP_GB`, 44) with its peak memory and wall time in `reports/stage_cost.txt`, detailed routing at `ROUTE_THREADS` (4); `eco` repairs slew, setup and hold on the extracted routed block in a func round, a shift round on its result and up to two closing func rounds on the shift round's result while the func result is under the setup or hold floor or has a slew or load violation, then times the result in shift once more; before the closing rounds, the cells on the worst shift path to each endpoint under the 25 ps swap threshold, timed as routed and with every L and SL cell that the swaps could take set to R, are kept from the swaps and the repair (stage `eco_kept`); func rounds swap data cells to slower threshold flavours where their slack allows; the electrical repair runs with `scan_en` and `scan_mode` free; each round routes only the changed nets, with held nets released within one row of each changed cell, the spacing to the clock rules measured and a reroute from the guides as the recorded fallback |
| `make route-trial`, `make test-memory-cap`, `make test-ndr-spacing` | a detailed route of the global-route database limited to `ROUTE_TRIAL_ITERATIONS` passes at `ROUTE_THREADS`, saving nothing; the memory cap stopping a run far over it and removing its output; the clock rule spacing check failing on rules of 1 um |
| `make views` | the LEF abstract, the Liberty models at SS, TT and FF (one corner a session), the netlist, the SPEF and the SDC of each mode, in `build/barwing_xtp12/backend/views`, named by level (`barwing_xtp12.lef`, `barwing_xtp12_SS.lib`, `barwing_xtp12_func.sdc`), the cell inside named `barwing_xtp` |
| `make views-commit` | copies the LEF, the Liberty models and the SDC files to `views/barwing_xtp12/` |
| `make model-compare RUN=...`, `make lane-doc RUN=...` | the timing models against the block's own timing at each corner, and `doc/lane_report.rst` from the lane report |
| `make sram-trace`, `make test-sram-trace` | the final netlist traced for port paths through an SRAM macro with no flop between, and the same trace failing on a database with one in each direction |
| `make backend-checks`, `make test-backend-checks` | clock tree skew and insertion, lane report, SLVT share, capture flop slew, hold buffers by class and clock wire by layer, and the same checks failing on bad inputs |
| `make signoff` | the derivative's back end, GDS and views, then the whole `signoff` run of `signoff/barwing_xtp12.toml` at `SIGNOFF_JOBS` threads (4; logged in `build/barwing_xtp12/backend/logs/signoff.log`) beside `make check`, `make backend-checks`, both netlist simulations on the final netlist, and `make assertions`, with PASS or FAIL for each and a failure at the end if any failed; `RECORD=1` adds `--record`, which writes the main figures to `runs/signoff.csv`, and `RELEASE=1` adds `--release`, which holds the run to the release bars with nothing open and compares the figures with that record; sign-off refuses the two in one run, so make stops on both before building anything, and `make record` writes the record in a run of its own |
| `make signoff-inputs`, `make test-signoff-inputs` | every build file that the derivative's sign-off configuration and design description name, found among the targets that `make signoff` reaches in make's rule database (`make -p -n -B`, nothing run), and the same check failing on a copy of the make file whose sign-off rule leaves out the synthesized netlist |
| `make assertions`, `make test-assertions` | each configuration's bench built with `--assert`, every run from zeros and the workload from Verilator's random initial values in seeds 1 to 11 (`ASSERT_STARTS`), and the servo stream's assertion failing on a solver that raises `est_valid` with a new estimate word |
| `make test-case-addresses` | for each configuration, the register addresses of its cases: `READER_MASK` (0x08) in the `mask` run alone, every expected `ID` read at 0x7B00 plus `LAGS` and no `TEMPLATE` data expected past 0x10 + `LAGS` - 1, and the check failing on three spoiled copies of the resets case |
| `make routed-image` | `runs/routed.png` from the final GDS (the committed picture is release 1.1's, from run 24's GDS) |
| `make power-record`, `make test-power-record` | the power and size record of a signed-off run from sign-off's power table, activity and the final database (`RECORD_RUN`, `RECORD_SIGNOFF`, `RECORD_ODB`, `RECORD_OUT`), and the record failing on a power table with a macro's line removed |

A stage reruns only when the content that it reads changes. Tools: the
`signoff` command (the project's sign-off, required), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Detailed routing
held about 34 GB at eight threads in release 1.1; the derivative routes at four threads under the 44 GB cap, with a peak of 34.97 GB in run 37.

Only SIGNOFF PASS counts as signed off. The project's own checks are the
floorplan and scan check, the constraint check in the flow, the bench, the
scan shift and reset simulations, and on the routed block the clock skew and
insertion, lane clock-to-data, SLVT share and capture flop slew scripts. The
design is flat, so there is no timing across levels to check.

## Documents

`doc/specification.rst` is the specification with its floorplan, clocking and
the planned cells by unit; `doc/interface.rst` states what is seen at the
ports and registers; `doc/integration.rst` holds the integration notes;
`doc/lane_report.rst` the lane capture report of run 26 (release 1.2's candidate; its lane figures equal run 24's); `doc/design_review.rst` the
review findings and the surviving mutants with the tests or runs that cover
them; `runs/` the run table and a record of each run that decided something.
