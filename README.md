# Athenry-ODM

Athenry-ODM is a four-port OTU4-to-Ethernet ingress demapper for ASAP7 at
1.0 GHz. Each of four hardened port partitions (`odm_port`) locks one OTU4
line on its recovered clock, crosses into the core clock, decodes GMP for up to
four ODUflex tributaries and packs their data bytes into words aligned to the
ODUflex frame. The top (`athenry_odm`) buffers each port's words in a pair of
SRAM macros, finds the 66-bit blocks of each 25GE or 50GE client, descrambles
them, removes idle blocks and drives four valid/ready client streams. Twelve
regional clock gates stop every region of a port whose line is down or that
has nothing provisioned.

![Routed top level with its four partitions, run R15](runs/athenry_odm_routed.png)

This is release 1.1, commit `2f3b846`. Synthesis infers a clock gate for
each bank of 3 to 32 flops that share an enable, at both levels, in place of
an enable multiplexer in front of each flop, and the outline, clock tree and
scan follow the smaller netlist. One `make signoff` from a clean checkout of
that commit (run R15) rebuilt both levels from the RTL to GDS and gave
SIGNOFF PASS at the partition and at the top, and every project check
passed: the feed points of the placed top, the buffers on scan hops and the
scan flush of every chain, the four-state reset check, flat timing across
the hierarchy with the clock gates' enables, the per-region clock report,
the idle and full-load power windows, cell mix and floorplan measures.
`signoff run --release` then passed on both levels, and both hand-off sets
were built from that build (run R16). Nothing stands in `signoff/pending`.
The RTL is frozen at commit `c2d8ec3`; a later RTL change needs a reason
from a report, a review finding or a failing test.

Release 1.0, commit `f2f5cd8` (runs R12 and R13), had the same RTL without
inferred gates. It is replaced by release 1.1 and stays buildable from its
commit.

## Targets and results

Every figure is from run R15 at commit `2f3b846`, the release build.

| Target | Specification | Measured |
|---|---|---|
| `core_clk` setup at SS, 5% OCV | 1.0 GHz, 30 ps uncertainty | partition +0.8 ps; top +31.9 ps; flat across both levels +15.2 ps |
| `rx_clk` setup at SS, 5% OCV | 873.5 MHz, 35 ps uncertainty | met at both levels; flat +53.7 ps worst (`rx_clk3`) |
| Hold at SS and FF | 8 ps uncertainty | partition +8.3 ps; top +11.0 ps; flat +10.1 ps (`core_clk`, FF) and +13.7 ps (`rx_clk`, FF) |
| Clock gate enables | setup and hold of every gate at SS and FF | 1,347 inferred gates: +161.5 ps setup, +33.6 ps hold; regional gates +419.5 ps and +114.2 ps |
| Insertion delay | 595 ps port to flop or SRAM | 353.8 ps worst |
| Regional gates | clock pins within 150 ps of their source | 4.0 to 89.4 ps |
| Skew | 80 ps in a partition domain, 100 ps on `core_clk` across levels | 24.9 ps (`core_clk`), 12.1 ps (`rx_clk`); 51.1 ps across levels |
| Throughput | 100% of mapped client blocks | 100.00% (testbench `workload`) |
| Full-load power | below release 1.0's 98.64 mW, same workload at TT | 80.05 mW (estimate) |
| Idle power | standard cells at most 15% of full load | 5.55 mW idle: 6.93% (estimate) |
| SLVT share | at most 28% of cells | partition 6.4%, top 2.0% |
| Partition utilization | 52% | 51.0% |
| Top channels | at most 12 um | 10.098 um widest |
| Outline | partition at most 7,900 um2 and below 7,828.5 um2, top at most 65,200 um2 and below 64,499 um2 | 7,511.7 um2 (86.670 x 86.670 um); 60,632.8 um2 (391.230 x 154.980 um) |
| Routing layers | M1 to M6 partition, M1 to M7 top | within them, no router marker at either level |
| Static IR drop | 1% partition, 2% top, 2.5 mW a SRAM | partition 0.085%; top 1.01% (estimate) |
| DRC, LVS | clean | clean at both levels |
| Mutants caught | 85% of all, 70% in control logic | partition 28 of 30 (control 85%), top 27 of 30 (control 90%) |
| Coverage | 90% of lines and branches | partition 98.6% and 99.1%; top 98.8% and 98.4% |
| Cells | partition below 20,781, top at most 52,000 of its own (planned 24,000 and 65,000) | 18,373 partition; 49,061 top (logic cells, buffers and ties aside) |
| Placed cells of the block | first estimated at 110,000 | 148,618 (four partitions of 21,734 and the top's 61,682); 177,936 in release 1.0 |

The power, IR drop, SRAM read and SRAM hold figures rest on the macro's
typical-only timing view and its assumed 2.5 mW, and are estimates. The
partition's setup margin is thin (+0.8 ps), on its `conf_` inputs, whose
hold buffers share a window of about 9 ps with setup; run R15's record
names the path. Known weaknesses are listed in `doc/design_review.rst` and
in the run records.

## Changes after release

The flow's `eco` stage repairs the last timing violations on the routed
database at both corners, routes only the nets that it touched and lists
every changed cell, so a sign-off miss is fixed there without routing
again. A functional change after RTL freeze is an ECO of another kind: a
patch in `eco/` that make applies to a copy of the frozen RTL and tests, a
script on the frozen database, and a sign-off configuration of its own with
the same limits, a `[frozen]` table and its own targets. That structure is
built with the first change that is asked for as an ECO, and none has been
asked for yet, so `eco/` does not exist.

## Building and testing

The test command is `make ci`, which runs every landing check and ends with a
line of passes and failures: the lock comparison, the reference model's tests,
the unit tests, the four-state reset check, the sign-off command's function
checks with coverage and mutants on both levels, the partition's flow through
placement with its constraint, floorplan, scan and equivalence checks, the
bad-input cases of the project's own checks, the top's synthesis and the
sign-off command's early checks on both levels.

`make signoff` builds both levels to GDS and their views, runs the sign-off
command on each, and then the project's own checks on the routed databases:
the scan flush of every chain, the four-state reset check, flat timing across
the hierarchy, the per-region clock report, the idle and full-load power
windows, the SLVT share, and the partition's utilization with the top's
channel widths. It prints the time of each step and ends with a count of passes and
failures.

| Command | Result |
|---|---|
| `make LEVEL=odm_port place` | the partition through synthesis, floorplan, power grid, scan and placement, in `build/odm_port` |
| `make LEVEL=odm_port backend` | the partition's clock tree, routing, ECO stage, GDS, views, SPEF and picture |
| `make top` | the routed partition's views, then the top through placement, its picture and power grid, in `build/athenry_odm` |
| `make LEVEL=athenry_odm backend` | the top's clock tree, routing, ECO stage, GDS, views, SPEF and picture |
| `make LEVEL=NAME eco` | the repair at SS and FF on the extracted routed database, with what it changed in `reports/eco_changes.txt` |
| `make LEVEL=NAME handoff` | after `make signoff`: a level's GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, a standalone SDC for each mode, the clock report and power windows in `build/NAME/handoff` |
| `make flat-timing`, `make clock-report` | both levels timed flat in both modes at SS and FF, clock gate enables apart; insertion and skew by region, gated and direct flops, inferred gates' subtrees and the registers that must never be gated (`build/athenry_odm/reports/clock_report.txt`) |
| `make power-windows`, `make cell-mix`, `make floorplan-measures` | idle and full-load power, SLVT share, utilization and channels |
| `make scan-test SCAN_STAGE=final`, `make xprop-test` | the buffers on each level's scan hops and the scan flush of the routed netlists; the four-state reset check |
| `make LEVEL=odm_port equivalence` | the stitched netlist proved equal to the RTL |
| `make check-targets` | the placed level held to its floorplan and scan targets |
| `make unit`, `make model-tests` | the unit tests and the reference model's tests |
| `make clock-gate-models` | the simulation models of the kit's clock gates in `tb/cells`, written from its Liberty |
| `python3 -m model.cases` | the unit cases in `tests/cases`, regenerated |

Required tools: the sign-off command `signoff`, which judges every level
through `signoff/odm_port.toml` and `signoff/athenry_odm.toml`, and the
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
