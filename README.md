# Athenry-ODM

Athenry-ODM is a four-port OTU4-to-Ethernet ingress demapper for ASAP7 at
1.0 GHz, with a speed grade whose core clock runs at 1.1 GHz. Each of four
hardened port partitions (`odm_port`) locks one OTU4 line on its recovered
clock, crosses into the core clock, decodes GMP for up to
four ODUflex tributaries and packs their data bytes into words aligned to the
ODUflex frame. The top (`athenry_odm`) buffers each port's words in a pair of
SRAM macros, finds the 66-bit blocks of each 25GE or 50GE client, descrambles
them, removes idle blocks and drives four valid/ready client streams. Twelve
regional clock gates stop every region of a port whose line is down or that
has nothing provisioned. Both levels carry spare cells in their base layers,
so that a fault found after tape-out can be fixed in metal alone.

![Routed top level with its four partitions, run R39](runs/athenry_odm_routed.png)

Release 1.5, commit `034eb96` (runs R34 to R39), is the released design.
It mends three faults of release 1.4 that could be shown at the ports: a
register access across a core reset (an acknowledged write could be lost,
`cfg_ack` could fall while `cfg_req` was 1, and the read data could change
at the edge that took it), the layout of CnD in the JC bytes (now that of
ITU-T G.709, so a standard mapper no longer raises `CRC_ERROR_COUNT`), and
framing after a line reset (the line locked a frame late and a line down
was counted). The RTL of the register bridge, the GMP decoder and the line
monitors' reset changed, and both levels were laid out again from it on
the same grades, outlines and pins: the partition by the release 1.4 flow,
the top by that flow with its die held at the outline of chip
integration's abstract, so that every pin stands on the die's edge, and
with its placement and tree stage repairing setup only while a path fails.
One `make signoff` from a clean checkout of that commit gave SIGNOFF PASS
in all four configurations and passed every project check at both grades
(run R39). The hand-off sets of both levels were built from that run's
build, and `signoff run --release` passed there in all four configurations
(28 passed each for the partition, 30 for the top, record included; runs
R39 and R40).

Release 1.4, commit `20ab775` (runs R31 and R32), was the released design
until release 1.5.
Each partition has four spare inputs and four spare outputs in its RTL,
placed beside `conf_*` and `stat_*` with their budgets and held by tie
cells at both levels, so that a metal-only fix inside a partition can take
a new setting from the top and report a new event to it. The release also
recovers what release 1.3's spare cells had cost: the tree stage balances
the four partition clock pins and the top's ECO stage evens out its routed
trees (46.9 ps of skew across the levels, against 72.4 ps), scan chains
follow the clock branches (1,066 hop buffers at the top, against 3,825),
the top's placement and tree stages meet the router's edge rule before
routing (17 ECO edge buffers, against 1,540), and the ECO stage returns
cells with spare setup slack to RVT (idle 7.02% and 7.20% of full load,
full load 80.75 and 85.69 mW, against 7.40%, 7.60%, 80.87 and 85.82 mW).
One `make signoff` from a clean checkout of that commit gave SIGNOFF PASS
in all four configurations and passed every project check at both grades
(run R31). `signoff run --release` then passed in all four
configurations on that run's build, and the hand-off sets of both levels
were built from it (run R32), with commit `06e2529`, which changes only the
script that writes the hand-off SDC. The top's pins, both outlines and both
grades are those of release 1.3. It keeps the three faults that release
1.5 mends.

Release 1.3, commit `433a407` (runs R25 and R26), was the released design
until release 1.4: release 1.2's layout with spare cells, 16 clusters in
each partition and 52 at the top, on the same RTL, grades, outlines and
pins, and no spare pins on the partition (run R24). It stays buildable from
its commit.

Release 1.2, commit `3990e48` (runs R22 and R23), was the released design until release 1.3: the RTL
frozen at commit `c2d8ec3`, one layout built for `core_clk` at 1.1 GHz
(0.909 ns), signed off on the same databases at 1.0 GHz against the release
limits (`signoff/odm_port.toml`, `signoff/athenry_odm.toml`) and at 1.1 GHz
against the grade's limits (`signoff/odm_port_1100.toml`,
`signoff/athenry_odm_1100.toml`), and handed over with a set of constraints
for each grade. One `make signoff` from a clean checkout of that commit
(run R22) gave SIGNOFF PASS in all four configurations and passed every
project check at both grades; `signoff run --release` passed in all four
configurations, and the hand-off sets of both levels were built (run R23).
The first clean run of the grade (run R20) had missed flat timing at
1.1 GHz by 16.2 ps on a register-map path of the top; the top's ECO stage
now keeps 50 ps of setup in place of 15 (commit `cd0e4ea`), which closed
it with +34.2 ps.

Release 1.1, commit `2f3b846` (runs R15 and R16), with inferred clock
gates, was signed off at 1.0 GHz only. Release 1.0, commit `f2f5cd8` (runs
R12 and R13), had no inferred gates. Both stay buildable from their commits.

## Targets and results

Release 1.5, every figure from run R39 at commit `034eb96`. Where one
figure serves both grades, it stands in both columns. Release 1.4's
figures are in run R31, and R31, R34 and R39 side by side in run R39's
record.

| Target | Specification | 1.0 GHz | 1.1 GHz |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV | 30 ps uncertainty, 1.0 ns or 0.909 ns | partition +14.0 ps; top +145.2 ps; flat +119.9 ps | partition +14.0 ps; top +54.2 ps; flat +28.9 ps |
| `rx_clk` setup at SS, 5% OCV | 873.5 MHz, 35 ps uncertainty | met at both levels; flat +304.2 ps worst (`rx_clk3`) | as at 1.0 GHz |
| Hold at SS and FF | 8 ps uncertainty | partition +9.4 ps; top +11.8 ps; flat +9.4 ps (`core_clk`, FF) and +8.9 ps (`rx_clk`, FF) | as at 1.0 GHz |
| Clock gate enables | setup and hold of every gate at SS and FF | 1,347 inferred gates: +184.7 ps setup, +34.4 ps hold; regional gates +474.1 ps and +117.7 ps | inferred +93.7 ps and +34.4 ps; regional +383.1 ps and +117.7 ps |
| Insertion delay | 595 ps port to flop or SRAM, spare flops included | 369.9 ps worst | as at 1.0 GHz |
| Regional gates | clock pins within 150 ps of their source | 3.9 to 74.5 ps | as at 1.0 GHz |
| Skew | 80 ps in a partition domain, 100 ps on `core_clk` across levels | 24.2 ps (`core_clk`), 11.7 ps (`rx_clk`); 64.0 ps across levels | as at 1.0 GHz |
| Throughput | 100% of mapped client blocks | 100.00% (testbench `workload`) | as at 1.0 GHz |
| Full-load power | reported against release 1.3's 80.87 and 85.82 mW, same workload at TT | 82.92 mW (estimate) | 88.11 mW (estimate) |
| Idle power | standard cells at most 15% of full load | 5.99 mW: 7.22% (estimate) | 6.52 mW: 7.40% (estimate) |
| SLVT share | at most 28% of cells | partition 5.6%, top 2.0% | as at 1.0 GHz |
| Partition utilization | 52% | 51.2% | as at 1.0 GHz |
| Top channels | at most 12 um | 9.936 um widest | as at 1.0 GHz |
| Outline | partition at most 7,900 um2, top at most 65,200 um2 | 7,558.6 um2 (86.940 x 86.940 um); 60,780.4 um2 (391.500 x 155.250 um); every pin as in release 1.4 | as at 1.0 GHz |
| Routing layers | M1 to M6 partition, M1 to M7 top | within them, no router marker at either level | as at 1.0 GHz |
| Static IR drop | 1% partition, 2% top, 2.5 mW a SRAM | partition 0.102%; top 1.010% (estimate) | partition 0.111%; top 1.061% (estimate) |
| DRC, LVS | clean | clean at both levels | as at 1.0 GHz |
| Mutants caught | 85% of all, 70% in control logic | partition 28 of 30 (control 85%), top 28 of 30 (control 85%) | as at 1.0 GHz |
| Coverage | 90% of lines and branches | partition 98.6% and 99.1%; top 98.9% and 98.3% | as at 1.0 GHz |
| Cells | partition below 20,781, top at most 52,000 of its own | 18,406 partition; 49,687 top (the sign-off command's logic cells) | as at 1.0 GHz |
| Spare cells | about 1% to 2% of the logic cells, every logic cell within 25 um of a spare of each function and clock branch | partition 205 (16 clusters), top 671 (52 clusters); 1.39% and 1.66%; gates within 21.7 um and flops within 21.1 um in the partition, 22.4 um and 21.6 um in the band | as at 1.0 GHz |
| Spare pins | four inputs and four outputs on each partition | `spare_in[3:0]` tied low at the top beside each pin, `spare_out[3:0]` driven by tie cells, each with a spare flop beside it | as at 1.0 GHz |
| Placed cells of the block | first estimated at 110,000 | 150,284 (four partitions of 21,981 and the top's 62,360, spares included) | as at 1.0 GHz |

Release 1.5 misses three goals that release 1.4 had met, though every
limit above is met: skew across the levels is 64.0 ps (goal 50 ps), full
load 82.92 and 88.11 mW (goal not above 80.87 and 85.82 mW) and the
partition's scan hops carry 240 buffers (goal 179). The records of runs R39
and R40 give what is known of each.

The power, IR drop, SRAM read and SRAM hold figures rest on the macro's
typical-only timing view and its assumed 2.5 mW, and are estimates. Known
weaknesses are listed in `doc/design_review.rst` and in the run records.

## Changes after release

The flow's `eco` stage repairs the last timing violations on the routed
database at both corners, routes only the nets that it touched and lists
every changed cell, so a sign-off miss is fixed there without routing
again. A functional change after RTL freeze is an ECO of another kind: a
patch in `eco/` that make applies to a copy of the frozen RTL and tests, a
script on the frozen database, and a sign-off configuration of its own with
the same limits, a `[frozen]` table and its own targets. That structure is
built with the first change that is asked for as an ECO. The three fixes of
release 1.5 touch the RTL of both levels and were made by a new layout run
from the changed RTL (run R39), which one command rebuilds, not as an ECO on
release 1.4's databases, so no ECO script or patch was written and `eco/`
does not exist. Since release 1.3 such a change can
be made in metal alone, on the spare cells of both levels; the integration
notes give their names, their reach, what using one costs on each path
class at both grades, and the steps of such a change. From release 1.4
such a change can also carry a new setting into a partition and a new
event out of it, on the partition's spare pins.

## Building and testing

The test command is `make ci`, which runs every landing check and ends with a
line of passes and failures: the lock comparison, the reference model's tests,
the unit tests, the four-state reset check, the sign-off command's function
checks with coverage and mutants on both levels, the partition's flow through
placement with its constraint, floorplan, scan, spare cell and equivalence
checks, the bad-input cases of the project's own checks, the top's synthesis
and the sign-off command's early checks of all four configurations.

`make signoff` builds both levels to GDS and their views, runs the sign-off
command on each in both configurations, the partition's two grades side by
side and the top's one after the other, and then the project's own checks
on the routed databases, at both grades where the core period matters:
the scan flush of every chain, the four-state reset check, flat timing across
the hierarchy, the per-region clock report, the idle and full-load power
windows, the SLVT share, the partition's utilization with the top's
channel widths, and the spare cells of both levels. It prints the time of each
step and ends with a count of passes and failures.

The constraints of both levels take the speed grade of `core_clk` from
`CORE_GRADE`, 1000 or 1100 (MHz), which each sign-off configuration sets
for its modes. The flow leaves it unset and so builds for 1100.

| Command | Result |
|---|---|
| `make LEVEL=odm_port place` | the partition through synthesis, floorplan, power grid, scan and placement, in `build/odm_port` |
| `make LEVEL=odm_port backend` | the partition's clock tree, routing, ECO stage, GDS, views, SPEF and picture |
| `make top` | the routed partition's views, then the top through placement, its picture and power grid, in `build/athenry_odm` |
| `make LEVEL=athenry_odm backend` | the top's clock tree, routing, ECO stage, GDS, views, SPEF and picture |
| `make LEVEL=NAME eco` | the repair at SS and FF on the extracted routed database, with what it changed in `reports/eco_changes.txt` |
| `make LEVEL=NAME handoff` | after `make signoff`: a level's GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, a standalone SDC for each grade and mode, the clock report and the power windows of both grades in `build/NAME/handoff` |
| `make flat-timing`, `make clock-report` | both levels timed flat at both grades in both modes at SS and FF, clock gate enables apart; insertion and skew by region, gated and direct flops, inferred gates' subtrees and the registers that must never be gated (`build/athenry_odm/reports/clock_report.txt`) |
| `make power-windows`, `make cell-mix`, `make floorplan-measures` | idle and full-load power at both grades, SLVT share, utilization and channels |
| `make power-split`, `make partition-clock-paths` | after `make signoff`: power of each window by level, kind of cell and clock branch, with the clock cells that switch by master; the clock path of each partition's `core_clk` pin from the port at SS (reports, not checks) |
| `make path-classes PATH_GRADE=1100` | every endpoint within 150 ps of failing, of each level alone and flat, sorted by path class (`build/athenry_odm/reports/path_classes_1100`) |
| `make scan-test SCAN_STAGE=final`, `make xprop-test` | the buffers on each level's scan hops and the scan flush of the routed netlists; the four-state reset check |
| `make LEVEL=odm_port equivalence` | the stitched netlist proved equal to the RTL |
| `make check-targets` | the placed level held to its floorplan and scan targets |
| `make spare-check`, `make spare-check-placed` | the spare cells of both routed levels, or of the placed partition, held to their count and share, their reach from every logic cell by function and clock branch, ties, open outputs, scan, the partition's spare pins and the top's ties on them (`build/LEVEL/reports/spare_check.txt`) |
| `make running-tree`, `make LEVEL=athenry_odm tree-without-free-spares` | the part of the top's `core_clk` tree that runs in idle, by master, with its sinks, switched capacitance and power at TT on placement estimates; and a trial tree stage of the placed top with the free-branch spare flops taken off the tree (reports, not checks) |
| `make spare-cost` | the setup cost at SS of one spare of each function used in a fix, beside the path and 25 um away (`build/odm_port/reports/spare_cost.txt`) |
| `make unit`, `make model-tests` | the unit tests and the reference model's tests |
| `make clock-gate-models` | the simulation models of the kit's clock gates in `tb/cells`, written from its Liberty |
| `python3 -m model.cases` | the unit cases in `tests/cases`, regenerated |

Required tools: the sign-off command `signoff`, which judges every level
through `signoff/odm_port.toml` and `signoff/athenry_odm.toml` at 1.0 GHz
and `signoff/odm_port_1100.toml` and `signoff/athenry_odm_1100.toml` at
1.1 GHz, and the
synthesis, layout, simulation and equivalence tools named in `tools/`, whose
README gives their versions and which step each runs. The flow also uses
OpenROAD for pictures, Verilator, Python 3.11 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` may be a link to a
cache folder; every result is rebuilt from committed files.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | the specification, the interface, integration notes and the design review table |
| `rtl/`, `models/` | the RTL, one module per file, and the project's model of the SRAM macro |
| `tb/`, `tests/` | the top-level testbench with its power-window harness, unit tests, generated cases and the CI steps |
| `model/` | the Python reference model and the case generator |
| `constraints/` | SDC for each level and mode |
| `flow/` | one layout script per stage, the level settings, the target check and the project's own sign-off checks (`flow/checks`) |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each |
