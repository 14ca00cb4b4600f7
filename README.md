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

![Placed top level, run P2](runs/athenry_odm_placed.png)

The design is not signed off. Both levels are placed; the clock trees,
routing, GDS and the full sign-off runs are the next work.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV | 1.0 GHz, 30 ps uncertainty | +47.3 ps partition, +48.9 ps top, at placement | P1, P2, `300c2de` |
| `rx_clk` setup at SS, 5% OCV | 873.5 MHz, 35 ps uncertainty | +103.3 ps partition, +285.8 ps top, at placement | P1, P2, `300c2de` |
| Hold at SS and FF | 8 ps uncertainty | not measured: no clock tree yet | |
| Insertion delay, regional gates | 595 ps, gates within 150 ps | not measured: no clock tree yet | |
| Skew | 80 ps in a partition domain, 100 ps on `core_clk` | not measured: no clock tree yet | |
| Throughput | 100% of mapped client blocks | 100.00% (50,798 of 50,798 blocks) | testbench `workload`, `474cf7d` |
| Idle power | at most 15% of full load | not measured | |
| SLVT share | at most 28% of cells | 5.1% partition, 1.8% top, at placement | P1, P2, `300c2de` |
| Partition utilization | 52% | 50.2% placed, 52.1% with the tree and hold allowance | P1, `300c2de` |
| Top channels | at most 12 um | 10.044 um | P2, `300c2de` |
| Routing layers | M1 to M6 partition, M1 to M7 top | set in the flow; no routing yet | |
| Static IR drop | 1% partition, 2% top | 0.42% partition, 1.45% top, estimates at placement | P1, P2, `300c2de` |
| Cells | 24,000 partition, 14,000 top | 20,821 partition, 65,315 top (sign-off bar 42,000: open) | S2, S3 |

What is open stands in `signoff/pending`, each row with its figure.

## Building and testing

The test command is `make ci`, which runs every landing check and ends with a
line of passes and failures: the lock comparison, the reference model's tests,
the unit tests, the sign-off command's function checks on both levels, the
partition's flow through placement with its constraint, floorplan, scan and
equivalence checks, the top's synthesis and the sign-off command's early checks
on both levels.

| Command | Result |
|---|---|
| `make LEVEL=odm_port place` | the partition through synthesis, floorplan, power grid, scan and placement, in `build/odm_port` |
| `make top` | the partition's views, then the top through placement, its picture and power grid, in `build/athenry_odm` |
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
