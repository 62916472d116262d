# Rainier-WDC weight decompressor

WDC serves 32x32 INT8 weight tiles to the compute array of an edge NPU. Tiles
are stored in LPDDR5 as canonical-Huffman streams, fetched over an AXI4 read
master, decoded by six engine partitions of four lanes each and returned in
request order on four cluster ports. Tables and the tile index are loaded over
AHB-Lite, and March C- memory BIST runs through an IEEE 1149.1 TAP. The block is
implemented in ASAP7 at 1.0 GHz as two hardened levels, `wdc_engine` (placed six
times, four SRAM macros each) and `wdc_top`.

![Final top level: six engines in two rows of three around the spine](doc/img/wdc_top_final.png)

The picture shows the final top (run 007), drawn by `flow/picture.tcl`
(`make pictures`); `doc/img/wdc_engine_final.png` shows the engine.

**Status: not signed off.** The engine partition is signed off (`SIGNOFF
PASS`). The top passes every check of the sign-off command but one goal
(`SIGNOFF OPEN`): the sustained throughput of 32 weights per cycle assumes
eight engines, and the block has six. The engine's routed utilization is
0.08 points over the specification's 56%. Both misses stand in
`signoff/pending`; run 007 records the runs.

## Targets and results

Figures come from the run records in `runs/` (the run is named in each row),
from the sign-off command's whole runs and from the testbench runs of
`make test`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, all four modes | >= 0 ps | engine +25.3 ps, top +22.8 ps (sign-off); flat +14.1 ps | run 007 | met |
| Hold at SS and FF | >= 0 ps | engine +10.0 ps, top +14.2 ps (sign-off); flat +10.2 ps | run 007 | met |
| SLVT share per level | <= 25% | engine 1.80%, top 2.48% | run 007, `make slvt-share` | met |
| Request to `m_axi_arvalid` | <= 11 cycles | 10 cycles | bench `+test=latency` | met |
| Sustained weights per cycle | >= 32 | 24.06 (six engines) | bench `+test=workload` | open (engine count) |
| Engine utilization, routed | 56% | 56.08% | run 007, `make utilization` | open: 0.08 points over |
| Top outline | about 2:1, channels <= 10 um | 540.16 x 256.77 um (2.10:1), 9.86 um | run 007 | met |
| Scan chains | 6 per engine, 8 top, within 10% | 1374 to 1375 and 1230 to 1231 flops; shift passes through all 44 | run 007, `make chain-balance netlist-checks` | met |
| BIST on every macro | pass on final netlist | 24 of 24 pass | `make netlist-checks` | met |
| No unknown control output after reset | 0 | 0 of 33 | `make netlist-checks` | met |
| Static IR drop | <= 3% at 1.25x load (engine 0.3%, top 2.1% at full load) | engine 0.24%, top 1.84% | run 007 | met |
| Cells per level | engine 48,000, top 34,000 (sign-off allows 1.5 times) | engine 33,042, top 35,455 synthesized | run 007 | met |
| Coverage | 90% lines and branches | 100% and 100% | `make test` | met |
| Mutants | 26 of 30, 14 of 20 control | top 30 and 19; engine 27 and 17 | run 007 | met |

The engine count follows the specification's rule (the total nearest 209,000
cells): trial synthesis gave 32,419 cells per engine, so six engines total
about 234,000 and eight about 300,000 (run 001). Six engines sustain 24
weights per cycle, which the requirements accept. The sign-off limit of 32
weights per cycle assumes eight engines and is listed in `signoff/pending`.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification, interface, integration notes, review table, protocol model (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, SRAM models, gate-level benches (`tb/gate`) |
| `model/` | reference model, case generator, throughput model, Murphi models |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | SDC of each level, one file for the four modes |
| `flow/` | one layout script per stage, level settings |
| `scripts/` | floorplan check, layout checks (flat timing, SLVT, utilization, chains), scripts of the netlist checks |
| `tools/` | everything that names the implementation tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `runs/` | run table and run records |

## Building and testing

The test command is `make test`. It runs the reference model's self-test, the
sign-off command on the testbench, its coverage and its mutants (`signoff run
--only lock,design,bench,coverage,mutants`), the engine's flow through
placement with its floorplan check and an equivalence proof of the placed
netlist, and `signoff run --early` on both levels. It takes about 20 minutes
on 8 threads.

`make signoff` builds both levels from the checkout to GDS (`make
engine-routed top-routed`), runs the sign-off command on each, the engine
first, and then the project's own checks: `make netlist-checks` (scan shift
through every chain, memory BIST of every macro and the four-state reset
check, in simulation of the final netlists) and `make layout-checks` (flat
timing across both levels in every mode at SS and FF, SLVT share, routed
utilization and chain balance). Each own check has a fault target that must
fail on a bad input. `make signoff` runs outside CI. `make model` runs the Murphi protocol models (needs the
Debian package `rumur`), `make cases` regenerates the test cases, and `make
throughput` runs the cycle model.

Needed tools: the `signoff` sign-off command, which is the project's
sign-off, Verilator, OpenROAD, Yosys, KLayout, Python 3.11 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.
