# Rainier-WDC weight decompressor

WDC serves 32x32 INT8 weight tiles to the compute array of an edge NPU. Tiles
are stored in LPDDR5 as canonical-Huffman streams, fetched over an AXI4 read
master, decoded by six engine partitions of four lanes each and returned in
request order on four cluster ports. Tables and the tile index are loaded over
AHB-Lite, and March C- memory BIST runs through an IEEE 1149.1 TAP. The block is
implemented in ASAP7 at 1.0 GHz as two hardened levels, `wdc_engine` (placed six
times, four SRAM macros each) and `wdc_top`.

![Placed top level: six engines in two rows of three around the spine](doc/img/wdc_top_placed.png)

The picture shows the placed top (run 003), drawn by `flow/picture.tcl`.

**Status: not signed off.** Both levels are routed to GDS. The engine meets
setup and hold at SS and FF and passes the sign-off slack and electrical
checks (run 005); the top misses setup by 446 ps. No whole sign-off run has
been made yet.

## Targets and results

Figures come from the run records in `runs/` (the run is named in each row) and
from the testbench runs of `make test`. Timing before the
clock tree is with ideal clocks at SS, 5% OCV and the specification's
uncertainties.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, all four modes | >= 0 ps | engine +35.3 ps routed; top -446 ps routed | run 005 | engine met, top open |
| Hold at SS and FF | >= 0 ps | engine +25.2 / +9.1 ps; top shift -8.1 / -21.1 ps | run 005 | engine met, top open |
| SLVT share per level | <= 25% | engine 0.4%, top 9.5% (routed) | run 005 | met |
| Request to `m_axi_arvalid` | <= 11 cycles | 10 cycles | bench `+test=latency` | met |
| Sustained weights per cycle | >= 32 | 24.06 (six engines) | bench `+test=workload` | open (engine count) |
| Engine utilization, routed | 56% | 50.9% | run 005 | open: outline to shrink |
| Top outline | about 2:1 | 578.0 x 256.8 um (2.25:1) | run 005 | met |
| Scan chains | 6 per engine, 8 top, within 10% | 1374 to 1375 and 1230 to 1231 flops; shift not simulated | run 005 | open: shift simulation |
| BIST on every macro | pass on final netlist | 24 of 24 pass in RTL simulation | bench `+test=jtag` | open: netlist |
| Static IR drop | <= 3% at 1.25x load | not run | | open |
| Cells per level | engine 48,000, top 34,000 | engine 32,931, top 36,381 with six engine instances | run 003 | engine met |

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
| `tb/` | self-checking top-level testbench and SRAM models |
| `model/` | reference model, case generator, throughput model, Murphi models |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | SDC of each level, one file for the four modes |
| `flow/` | one layout script per stage, level settings |
| `scripts/` | floorplan and scan check of the placed design |
| `tools/` | everything that names the implementation tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `runs/` | run table and run records |

## Building and testing

The test command is `make test`. It runs the reference model's self-test, the
sign-off command on the testbench and its mutants (`signoff run --only lock,design,bench,mutants`), the
engine's flow through placement with its floorplan check and an equivalence
proof of the placed netlist, and `signoff run --early` on both levels. It takes
about 20 minutes on 8 threads.

`make model` runs the Murphi protocol models (needs the Debian package
`rumur`), `make cases` regenerates the test cases, and `make throughput` runs
the cycle model.

Needed tools: the `signoff` sign-off command, Verilator, OpenROAD, Yosys, Python
3.11 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`.
