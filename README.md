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

![Routed top level with its four partitions, run R4](runs/athenry_odm_routed.png)

The design is not signed off, only because the top's size is over its bar.
Both levels are routed to GDS. The partition's full sign-off run (R8) ends
SIGNOFF PASS, and the top's (R9) ends SIGNOFF OPEN with every check passing
but its cell count, which stands on the pending list. The project's own
checks (flat timing, the clock report, the power windows, cell mix,
floorplan measures, the scan flush and the four-state reset check) pass on
the same databases. The RTL is frozen at commit `c2d8ec3`; a later RTL
change needs a reason from a report, a review finding or a failing test.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV | 1.0 GHz, 30 ps uncertainty | partition +8.6 ps; top +114.4 ps; flat across both levels +42.6 ps | R8 `1edffa0`; R9 `1edffa0`; flat timing on R7 `0900ce7` |
| `rx_clk` setup at SS, 5% OCV | 873.5 MHz, 35 ps uncertainty | met at both levels; flat +256.9 ps worst | R8, R9, flat timing |
| Hold at SS and FF | 8 ps uncertainty | partition +9.5 ps; top +6.9 ps; flat +3.6 ps (`rx_clk2`, FF) | R8, R9, flat timing |
| Insertion delay | 595 ps port to flop or SRAM | 343.4 ps worst | clock report on R7 |
| Regional gates | clock pins within 150 ps of their source | 4.1 to 87.3 ps | clock report on R7 |
| Skew | 80 ps in a partition domain, 100 ps on `core_clk` across levels | 7.2 ps (`core_clk`), 4.0 ps (`rx_clk`); 40.6 ps across levels | clock report on R7 |
| Throughput | 100% of mapped client blocks | 100.00% | testbench `workload`, R9 |
| Idle power | standard cells at most 15% of full load | 8.99 mW idle, 99.51 mW full load: 9.03% | power windows on R7 |
| SLVT share | at most 28% of cells | partition 4.6%, top 1.5% | cell mix on R7 |
| Partition utilization | 52% | 52.1% | R8, floorplan measures |
| Top channels | at most 12 um | 10.098 um widest | floorplan measures on R7 |
| Routing layers | M1 to M6 partition, M1 to M7 top | within them, no router marker at either level | R8, R9 |
| Static IR drop | 1% partition, 2% top, 2.5 mW a SRAM | partition 0.086%; top 1.00% (VDD) | R8, R9 |
| DRC, LVS | clean | clean at both levels | R8, R9 |
| Mutants caught | 85% of all, 70% in control logic | partition 28 of 30, top 27 of 30 | M2, R8, R9 |
| Coverage | 90% of lines and branches | partition 98.2% and 98.6%; top 98.8% and 98.4% | R8, R9 |
| Cells | 24,000 partition; 65,000 top from its first synthesis S3 (first estimate 14,000) | 20,798 partition; 64,335 top | R8, R9 |

The power, SRAM read and SRAM hold figures rest on the macro's typical-only
timing view and are estimates. What is open stands in `signoff/pending`, each
row with its figure.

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
channel widths. It ends with a count of passes and failures.

| Command | Result |
|---|---|
| `make LEVEL=odm_port place` | the partition through synthesis, floorplan, power grid, scan and placement, in `build/odm_port` |
| `make LEVEL=odm_port backend` | the partition's clock tree, routing, GDS, views, SPEF and picture |
| `make top` | the routed partition's views, then the top through placement, its picture and power grid, in `build/athenry_odm` |
| `make LEVEL=athenry_odm backend` | the top's clock tree, routing, GDS, views, SPEF and picture |
| `make LEVEL=NAME handoff` | a level's GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC in `build/NAME/handoff` |
| `make flat-timing`, `make clock-report` | both levels timed flat in both modes at SS and FF; insertion and skew by region (`build/athenry_odm/reports/clock_report.txt`) |
| `make power-windows`, `make cell-mix`, `make floorplan-measures` | idle and full-load power, SLVT share, utilization and channels |
| `make scan-test SCAN_STAGE=final`, `make xprop-test` | the scan flush of the routed netlists and the four-state reset check |
| `make LEVEL=odm_port equivalence` | the stitched netlist proved equal to the RTL |
| `make check-targets` | the placed level held to its floorplan and scan targets |
| `make unit`, `make model-tests` | the unit tests and the reference model's tests |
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
