# Rainier-WDC weight decompressor

WDC serves 32x32 INT8 weight tiles to the compute array of an edge NPU. Tiles
are stored in LPDDR5 as canonical-Huffman streams, fetched over an AXI4 read
master, decoded by six engine partitions of four lanes each and returned in
request order on four cluster ports. Tables and the tile index are loaded over
AHB-Lite, and March C- memory BIST runs through an IEEE 1149.1 TAP. The block is
implemented in ASAP7 at 1.0 GHz as two hardened levels, `wdc_engine` (placed six
times, four SRAM macros each) and `wdc_top`.

![Final top level: six engines in two rows of three around the spine](doc/img/wdc_top_final.png)

The picture shows the last top layout (run 009, commit `03a56f7`), drawn by
`flow/picture.tcl` (`make pictures`); `doc/img/wdc_engine_final.png` shows the
engine. Measured results are in the results datasheet (`doc/results.rst`),
integration rules in the integration notes (`doc/integration.rst`), and the
implementation tools in `tools/README.rst`.

**Status: not signed off.** The engine partition is signed off (`SIGNOFF
PASS`, run 009) at its committed outline. The top has not had a whole
sign-off run on its last layout: runs of the sign-off command's slack,
clock and electrical checks on the layout before it passed slack and
clocks, and found the scan-enable slew that the last layout mends, which
reads -1.7 ps of setup in the flow's own timing. The own checks have not
been run on the final netlists and layouts of run 009, and no run of
record from a clean checkout has been made. The RTL is frozen at commit
`16439e2`; a later RTL change needs a reason from a report, a review or a
failing test, named in its commit message and in `runs/`.

## Targets and results

Figures come from the run records in `runs/` (the run is named in each row),
from the sign-off command's runs and from the testbench runs of `make test`.
Run 009's engine figures come from the whole run on commit `a6ebaa3`
(the engine's layout is unchanged since); its top figures from `--only`
runs on that commit's top layout.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, all four modes | >= 0 ps | engine +33.2 ps (sign-off); top +29.5 ps (slack check only) | run 009 | engine met, top open |
| Hold at SS and FF | >= 0 ps | engine +10.5 ps (sign-off); top +6.0 ps (slack check only) | run 009 | engine met, top open |
| Flat timing, both levels | >= 0 ps | +14.1 ps setup, +10.5 ps hold | run 007 layouts | not run on run 009 |
| SLVT share per level | <= 25% | engine 2.54%, top 2.52% | run 009, `make slvt-share` | met |
| Request to `m_axi_arvalid` | <= 11 cycles | 10 cycles | bench `+test=latency` | met |
| Sustained weights per cycle | >= 24 (six engines) | 24.06 | bench `+test=workload` | met |
| Engine utilization, routed | 56% (own check: 55% to 56%) | 55.61% | run 009, `make utilization` | met |
| Engine outline | <= 16,150 um2 | 158.33 x 100.71 um, 15,945 um2 | run 009 | met |
| Top outline | <= 138,900 um2, about 2:1, channels <= 10 um | 534.82 x 256.77 um, 137,325 um2 (2.08:1), 9.9 um | run 009 | met |
| Scan chains | 6 per engine, 8 top, within 10% | 1374 to 1375 and 1230 to 1231 flops | run 009, `make chain-balance` | met |
| Scan shift, BIST, reset check on final netlists | pass | passed on run 007 netlists | `make netlist-checks` | not run on run 009 |
| Port skew at port registers | <= 50 ps | engine 10.1 ps, top 26.9 ps | run 009 | engine met, top open |
| Static IR drop per rail | <= 3% at 1.25x load | engine 0.231% (run 009) plus top VDD 1.829%, VSS 1.837% (run 007): 2.58% and 2.58% at 1.25x | runs 007, 009 | estimate, top not rerun |
| Cells per level | engine 48,000, top 34,000 (sign-off allows 1.5 times) | engine 33,042, top 35,455 synthesized | run 009 | met |
| Coverage | 90% lines and branches | 100% and 100% | `make test` | met |
| Mutants | 26 of 30, 14 of 20 control | engine 28 and 18; top 30 and 19 | run 008 | met |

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
128-bit buses' longest side-by-side runs (up to 104 um on M7 over the north
engines, `ret1_data` and `ret3_data`, run 007 layout). The gate-level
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
first, and then the project's own checks: `make netlist-checks` (scan shift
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
