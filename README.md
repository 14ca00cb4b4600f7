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

![Placed top level, run P3](runs/athenry_odm_placed.png)

The design is not signed off. The partition is routed, and its full sign-off
run (R3) ends SIGNOFF OPEN with every check passing but the mutant figure,
which is on the pending list. The top has a first routed pass
(R2), with setup and hold misses on `core_clk`, 1,240 router markers at the
SRAM pin edges and no sign-off run yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV | 1.0 GHz, 30 ps uncertainty | partition +8.6 ps routed; top +118.7 ps placed | R1 `ac7995c`; P3 `cfce71c` |
| `rx_clk` setup at SS, 5% OCV | 873.5 MHz, 35 ps uncertainty | partition met (worst of both clocks +8.6 ps) routed; top +294.4 ps placed | R1, P3 |
| Hold at FF and SS | 8 ps uncertainty | partition +9.5 ps (FF); top not measured | R1 |
| Insertion delay | 595 ps port to flop; 240 ps partition pin to flop | 476.4 ps worst port to flop; partition 121.1 ps mean at SS | R2, R1 |
| Regional gates | clock pins within 150 ps of their source | 50.9 to 87.6 ps, first routed pass | R2 |
| Skew | 80 ps in a partition domain, 100 ps on `core_clk` | partition 8.2 ps; 102.4 ps across levels, over | R1, R2 |
| Throughput | 100% of mapped client blocks | 100.00% | testbench `workload`, R3 |
| Idle power | at most 15% of full load | not measured; the partition's power over the whole workload is 5.57 mW | R1 |
| SLVT share | at most 28% of cells | partition 4.6% routed; top 2.7% placed | R1, P3 |
| Partition utilization | 52% | 52.1% | R1 |
| Top channels | at most 12 um | 10.044 um | P2 `300c2de` |
| Routing layers | M1 to M6 partition, M1 to M7 top | partition M2 to M6 signal wires; top not routed | R1 |
| Static IR drop | 1% partition, 2% top | partition 0.079%; top 1.52% estimated at placement | R1, P3 |
| DRC, LVS | clean | partition clean; top not run | R1 |
| Cells | 24,000 partition, 14,000 top | 20,798 partition, 64,415 top (sign-off bar 42,000: open) | R1, P3 |

What is open stands in `signoff/pending`, each row with its figure.

## Building and testing

The test command is `make ci`, which runs every landing check and ends with a
line of passes and failures: the lock comparison, the reference model's tests,
the unit tests, the four-state reset check, the sign-off command's function
checks with mutants on both levels, the partition's flow through placement
with its constraint, floorplan, scan and equivalence checks, the scan shift
check, the top's synthesis and the sign-off command's early checks on both
levels. `make signoff` builds both levels to GDS, runs the sign-off command
on each and runs the scan and reset checks; it ends with a count of passes and
failures. The top's full sign-off has not been run yet.

| Command | Result |
|---|---|
| `make LEVEL=odm_port place` | the partition through synthesis, floorplan, power grid, scan and placement, in `build/odm_port` |
| `make LEVEL=odm_port backend` | the partition's clock tree, routing, GDS, views and picture |
| `make top` | the routed partition's views, then the top through placement, its picture and power grid, in `build/athenry_odm` |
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
| `tb/`, `tests/` | the top-level testbench, unit tests, generated cases and the CI steps |
| `model/` | the Python reference model and the case generator |
| `constraints/` | SDC for each level and mode |
| `flow/` | one layout script per stage, the level settings and the target check |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each |
