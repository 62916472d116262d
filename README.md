# Rainier-WDC weight decompressor

WDC serves 32x32 INT8 weight tiles to the compute array of an edge NPU. Tiles
are stored in LPDDR5 as canonical-Huffman streams, fetched over an AXI4 read
master, decoded by six engine partitions of four lanes each and returned in
request order on four cluster ports. Tables and the tile index are loaded over
AHB-Lite, and March C- memory BIST runs through an IEEE 1149.1 TAP. The block is
implemented in ASAP7 at 1.0 GHz as two hardened levels, `wdc_engine` (placed six
times, four SRAM macros each) and `wdc_top`.

![Final top level: six engines in two rows of three around the spine](doc/img/wdc_top_final.png)

The picture shows the final top layout (run 011, the run of record, commit
`ffdf636`), drawn by `flow/picture.tcl` (`make pictures`);
`doc/img/wdc_engine_final.png` shows the engine. Measured results are in the
results datasheet (`doc/results.rst`), integration rules and the hand-off
views in the integration notes (`doc/integration.rst`), and the
implementation tools in `tools/README.rst`.

**Status: release 1.0, signed off.** Both levels are at `SIGNOFF PASS` at
their committed outlines in the run of record (run 011): a fresh clone of
commit `ffdf636` with an empty `build/`, `make -j2 signoff
SIGNOFF_FLAGS=--record THREADS=8 CPUS=0-7 CHECK_CPUS=8-14`, 68 minutes,
every own check passing. `signoff run --release` then gave `SIGNOFF PASS`
on the engine and on the top (commit `857889e`, which adds the run's
figures to `runs/signoff.csv`), and `make handoff` wrote both hand-off
folders. The figures below come from those runs. The RTL is frozen at
commit `16439e2`; a later RTL change needs a reason from a report, a review
or a failing test, named in its commit message and in `runs/`.

## Targets and results

Figures come from the run of record (run 011, `runs/011_run_of_record.rst`)
unless a row names another source: the sign-off command's whole runs, the
own checks that `make signoff` runs, and the testbench runs of `make test`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, all four modes | >= 0 ps (closure aim about +20 ps) | engine +33.2 ps, top +23.5 ps | run 011 sign-off | met |
| Hold at SS and FF, all four modes | >= 0 ps (closure aim about +10 ps) | engine +10.5 ps, top +10.7 ps (both at FF) | run 011 sign-off | met |
| Flat timing, both levels, 8 sessions | >= 0 ps | setup +27.3 ps, hold +12.1 ps | run 011, `make flat-timing` | met |
| SLVT share per level | <= 25% | engine 2.54%, top 3.61% | run 011, `make slvt-share` | met |
| Request to `m_axi_arvalid` | <= 11 cycles | 10 cycles | bench `+test=latency` | met |
| Sustained weights per cycle | >= 24 (six engines) | 24.06 | bench `+test=workload` | met |
| Engine utilization, routed | 56% (own check: 55% to 56%) | 55.61% | run 011, `make utilization` | met |
| Engine outline | <= 16,150 um2 | 158.33 x 100.71 um, 15,945 um2 | run 011 | met |
| Top outline | <= 138,900 um2, about 2:1, channels <= 10 um | 534.82 x 256.77 um, 137,325 um2 (2.08:1), 9.9 um | run 011 | met |
| Scan chains | 6 per engine, 8 top, within 10% | 1374 to 1375 and 1230 to 1231 flops | run 011, `make chain-balance` | met |
| Scan shift (44 chains), BIST (24 macros), reset check on final netlists | pass | pass | run 011, `make netlist-checks` | met |
| Port skew at port registers | <= 50 ps | engine 10.1 ps, top 43.5 ps | run 011 sign-off | met |
| Static IR drop per rail | <= 3% at 1.25x load | VDD 0.215% + 1.767% = 1.981%, 2.477% at 1.25x; VSS 0.231% + 1.824% = 2.055%, 2.569% at 1.25x | run 011 sign-off | met (estimate) |
| Power, sustained workload at TT | estimate | engine 38.12 mW, top 250.45 mW with six engines | run 011 sign-off | estimate |
| Cells per level | engine 48,000, top 34,000 (sign-off allows 1.5 times) | engine 33,042, top 35,503 synthesized | run 011 | met |
| Coverage | 90% lines and branches | 100% and 100% | `make test`, run 011 | met |
| Mutants | 26 of 30, 14 of 20 control | engine 28 and 18; top 30 and 19 | run 011 | met |

The engine count follows the specification's rule (the total nearest 209,000
cells): trial synthesis gave 32,419 cells per engine, so six engines total
about 234,000 and eight about 300,000 (run 001). Six engines sustain 24
weights per cycle, which the requirements accept and the sign-off limits
hold.

Power and IR figures rest on the typical-only SRAM views and on the
analysis feeding each engine's current at the middle of its M6 pins, so
they are estimates. The 1.25x figures above add the two levels' drops and
scale them by 1.25.

Checks not made: crosstalk is neither analysed nor repaired, since the
layout tool's crosstalk buffers are off; `make parallel-runs` lists the
128-bit buses' longest side-by-side runs (up to 107.7 um on M7 over the
north engines, `ret3_data` and `ret1_data`, on the final top layout of run
011). The DRC deck runs on a sample of windows (281
of the top's 1,404, 36 of the engine's 176). The top's port skew of 43.5 ps
is 16.6 ps more than run 009's; its cause was not traced (run 010). The gate-level
benches carry no timing. In shift mode the flat timing check under sta
leaves the registers behind clock gates whose test enable is held at 1
untimed, so its shift figures cover the ungated registers only. Five
mutant survivors that no port shows stand in `signoff/pending` with their
reasons.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification, interface, integration notes, results datasheet, review table, protocol model (reStructuredText) |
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
first, and the project's own checks, which `make -j2 signoff CPUS=0-7
CHECK_CPUS=8-14` runs beside the top's sign-off run (`SIGNOFF_FLAGS` passes
`--record` or `--release` to the whole runs): `make netlist-checks` (scan shift
through every chain, memory BIST of every macro and the four-state reset
check, in simulation of the final netlists) and `make layout-checks` (flat
timing across both levels in every mode at SS and FF, SLVT share, routed
utilization and chain balance). Each own check has a fault target that must
fail on a bad input. `make signoff` runs outside CI. `make handoff` then writes each level's hand-off folder (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode and a STIL scan description), and `make parallel-runs` reports the wide buses' side-by-side runs. `make model` runs the Murphi protocol models (needs the
Debian package `rumur`), `make cases` regenerates the test cases, and `make
throughput` runs the cycle model.

Needed tools: the `signoff` sign-off command, which is the project's
sign-off, Verilator, OpenROAD, Yosys, KLayout, Python 3.11 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.
