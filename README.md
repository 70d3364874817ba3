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

The picture is the routed design of run 17, drawn from its GDS by
`make routed-image`, with M3 to M7 shown (M3 green, M4 orange, M5 red, M6
purple, M7 dark grey) and the row rails left out. The white regions are the
nine history banks along the south edge and the six aligner memories in the
west; the notch at the southwest corner is the keep-out for the channel's
sample PLL.

**Status: not signed off.** Run 17 took the block from a clean checkout
through synthesis, placement, the designed clock trees, routing, the ECO
stage on extracted wires, GDS and the whole sign-off run. Sign-off passed 23
checks and failed four: `parasitics`, `power` and `ir` on one SPEF name clash
(the 32 `srv_data` flops carry their ports' names), and `clocks` on three
clock pins at 65.4 ps against 60 ps at TT. Each is listed under "Open" and in
`signoff/pending`. No release has been made.

## Targets and results

Figures are from run 17 (`runs/closure_run17.rst`): the flow of commit
`ae81e72`, built by make in an empty build folder from a clean checkout of
that commit (synthesis to the final database and GDS), then `make signoff
RECORD=1` in the same checkout moved to commit `5a94f31`, whose stage inputs
equal those of `ae81e72` up to the views. The sign-off figures are in
`runs/signoff.csv`; the project's own checks were run by their scripts on the
same final database. The README's later commits change only documents and
records.

| target | required | measured | run | state |
|---|---|---|---|---|
| throughput | 12 samples per cycle | 12.00 | bench run `workload` | met |
| core_clk setup at SS, OCV | slack >= 0 at 1.0 GHz | +14.0 ps (TT +138.0 ps, FF +178.7 ps; shift mode +267.0 ps at SS) | 17 | met |
| hold at every corner | slack >= 0 | +2.6 ps at FF, +11.3 ps at TT, +11.9 ps at SS, both modes | 17 | met |
| core_clk skew | 80 ps | 54.9 ps at SS, 43.7 ps at FF | 17 | met |
| core_clk insertion at SS | at most 350 ps | 316.5 ps (219.1 ps at FF) | 17 | met |
| lane capture setup and hold | slack >= 0 | setup 170.5 ps, hold 157.8 ps or more at both corners | 17 | met |
| lane clock-to-data skew | within +/-60 ps | 11.6 to 21.5 ps at SS, 8.9 to 14.9 ps at FF | 17 | met |
| data slew | 320 ps | none over; worst 315.5 ps at FF; capture scan enables at most 164.5 ps | 17 | met |
| clock-pin slew | 60 ps at TT | 65.4 ps on 3 of 12,944 pins | 17 | missed |
| SLVT share | at most 28% of cells | 7.45% | 17 | met |
| static IR drop | 3% per rail | not computed: the power and drop checks stop on the SPEF name clash (run 14: 1.01%) | 17 | open |
| power at the workload | reported | not computed, same cause (run 14: 148.6 mW) | 17 | open |
| parasitics | every loaded net extracted | 32 `srv_data` port nets read as partial (SPEF name clash) | 17 | missed |
| routing | no violation, short or open | none | 17 | met |
| DRC, LVS, antenna | clean | pass; the DRC deck ran on 114 of the die's 570 windows, LVS traced metal and vias to the cells' pins with no device extracted, and ASAP7 has no antenna rules | 17 | met as far as run |
| outline | die_area_um2 at most 54,731 | 54,730.4 (295.920 x 184.950 um, fixed) | 17 | met |
| starting utilization (core less keep-out) | 54% | 53.74% | 17 | met |
| size | about 50,000 placed cells | 89,056 placed, 78% over; the specification's corrected plan is 95,574 cells by unit (87,751 flat) | 17 | over the estimate; plan corrected |
| macros | 6 x 128x64, 9 x 256x128 | 6 and 9 | 17 | met |
| scan | 11 chains by domain | 8 core chains and 3 lane chains of 554, SDFL first; shift simulation passes on all 11 chains of the final netlist | 17 | met |
| RTL comparison | proved | 13,018 of 13,018 registers, 35 outputs and 2,127 macro inputs proved, no `[[retimed]]` group | 17 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 17 | met |
| coverage | 90% of lines and branches | 100% and 100% | 17 | met |

## RTL freeze

The RTL is frozen at commit `d3628a8`; no file under `rtl/` has changed since.
The die is 295.920 um by 184.950 um (die_area_um2 = 54,730.4), sized once at
RTL freeze for 54% starting utilization of the core less the keep-out at an
aspect ratio of 1.6:1 from the scan netlist's measured areas (12,460.05 um2 of
cells and 14,325.70 um2 of macros). The floorplan now takes these dimensions
as fixed values, and the floorplan check reports each netlist's starting
utilization against 54% (53.74% in run 17).

## Closed and open

Closed: the specification with the planned cells by unit
(`doc/specification.rst`), the interface, the review table, the integration
notes and the lane report document; the RTL of every unit at full size; the
reference model and the self-checking bench, which now times every estimate
against its window's last decision word; mutants and coverage; the flow from
synthesis to GDS, with flops named as their RTL register bits, the fixed
outline, the designed core clock tree, the lane capture branches with their
own scan enable buffers, a scan stitch that keeps each clock net's flops
together, and the ECO stage on extracted wires in both modes; the hand-off
views of both modes and three corners, with the model compared to the block;
the scan shift and four-state reset simulations, the floorplan, clock tree,
lane, SLVT and capture slew checks on run 17's final database; setup, hold
and data slew in both modes at every corner, routing, DRC, LVS, the RTL
comparison as a full proof, equivalence, crossings and gate-level simulation
of the final netlist in run 17.

Open:

- Parasitics, power and static drop: synthesis names each flop after the
  register bit that it drives, and `srv_data` is both the output port and the
  register, so the 32 flops are named exactly as their ports. The SPEF node
  `srv_data[0]:12` of a port net then reads as a pin of the flop, 32 nets are
  taken as partly extracted, and the power and drop checks stop. The flops
  need names apart from their ports. From commit `855b2ac` synthesis gives
  them the suffix `_q` (`srv_data_q[0]`; 87,329 cells, and the RTL comparison
  on that synthesized netlist alone proves all 13,018 registers), but no
  routed run has been made with it, so the figures above are still run 17's.
- Clock-pin slew: 3 of 12,944 clock pins reach 65.4 ps at TT against 60 ps
  (55.2 ps in run 14). The cause is not yet traced; the ECO's second route
  routed every net again, clock nets included, and the ECO repairs no clock
  net.
- The ECO's incremental route stops on DRT-1231 at a scan enable pin of an
  untouched net (run 17 and the experiments of `runs/closure_preparation.rst`),
  and its second attempt routes the whole block again from its guides (52
  minutes, 38 GB).
- Release 1.0: the committed views and their `[[rebuilt]]` entries, the
  model comparison and lane report document on run 17's database, and the
  release run from a clean checkout have not been made. The integration notes
  and the lane report document still give run 14's figures.
- The size is 89,056 placed cells against the estimated 50,000; the
  specification plans 95,574 cells by unit, measured, with the reason for
  each unit's excess, and `LAGS` is at its lowest accepted value.
- Weak spots found and not yet closed: the 42 lane flops with asynchronous
  clear are on no scan chain; mutant 32 survives and cannot be seen at the
  ports (review row 19); the bench's rule for an estimate queued behind other
  words has not been seen to fail on a bad input; the back-end checks'
  failing-input tests were not run on run 17's database; detailed routing
  needs 38 GB, so it runs alone on a 48 GB machine.
- Limits: `signoff/barwing_xtp.limits.toml` sets cells = 100000 while the
  requirements estimate about 50,000 placed cells, a looser figure than the
  requirement.

## Building

BUILD_| target | required | measured | run | state |
|---|---|---|---|---|
| throughput | 12 samples per cycle | 12.00 | bench run `workload` | met |
| core_clk setup at SS, OCV | slack >= 0 at 1.0 GHz | +14.0 ps (TT +138.0 ps, FF +178.7 ps; shift mode +267.0 ps at SS) | 17 | met |
| hold at every corner | slack >= 0 | +2.6 ps at FF, +11.3 ps at TT, +11.9 ps at SS, both modes | 17 | met |
| core_clk skew | 80 ps | 54.9 ps at SS, 43.7 ps at FF | 17 | met |
| core_clk insertion at SS | at most 350 ps | 316.5 ps (219.1 ps at FF) | 17 | met |
| lane capture setup and hold | slack >= 0 | setup 170.5 ps, hold 157.8 ps or more at both corners | 17 | met |
| lane clock-to-data skew | within +/-60 ps | 11.6 to 21.5 ps at SS, 8.9 to 14.9 ps at FF | 17 | met |
| data slew | 320 ps | none over; worst 315.5 ps at FF; capture scan enables at most 164.5 ps | 17 | met |
| clock-pin slew | 60 ps at TT | 65.4 ps on 3 of 12,944 pins | 17 | missed |
| SLVT share | at most 28% of cells | 7.45% | 17 | met |
| static IR drop | 3% per rail | not computed: the power and drop checks stop on the SPEF name clash (run 14: 1.01%) | 17 | open |
| power at the workload | reported | not computed, same cause (run 14: 148.6 mW) | 17 | open |
| parasitics | every loaded net extracted | 32 `srv_data` port nets read as partial (SPEF name clash) | 17 | missed |
| routing | no violation, short or open | none | 17 | met |
| DRC, LVS, antenna | clean | pass; the DRC deck ran on 114 of the die's 570 windows, LVS traced metal and vias to the cells' pins with no device extracted, and ASAP7 has no antenna rules | 17 | met as far as run |
| outline | die_area_um2 at most 54,731 | 54,730.4 (295.920 x 184.950 um, fixed) | 17 | met |
| starting utilization (core less keep-out) | 54% | 53.74% | 17 | met |
| size | about 50,000 placed cells | 89,056 placed, 78% over; the specification's corrected plan is 95,574 cells by unit (87,751 flat) | 17 | over the estimate; plan corrected |
| macros | 6 x 128x64, 9 x 256x128 | 6 and 9 | 17 | met |
| scan | 11 chains by domain | 8 core chains and 3 lane chains of 554, SDFL first; shift simulation passes on all 11 chains of the final netlist | 17 | met |
| RTL comparison | proved | 13,018 of 13,018 registers, 35 outputs and 2,127 macro inputs proved, no `[[retimed]]` group | 17 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 17 | met |
| coverage | 90% of lines and branches | 100% and 100% | 17 | met |

## Documents

`doc/specification.rst` is the specification with its floorplan, clocking and
the planned cells by unit; `doc/interface.rst` states what is seen at the
ports and registers; `doc/integration.rst` holds the integration notes;
`doc/lane_report.rst` the lane capture report; `doc/design_review.rst` the
review findings and the surviving mutants with the tests or runs that cover
them; `runs/` the run table and a record of each run that decided something.
