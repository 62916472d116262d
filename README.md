# Rainier-WDC weight decompressor

WDC serves 32x32 INT8 weight tiles to the compute array of an edge NPU. Tiles
are stored in LPDDR5 as canonical-Huffman streams, fetched over an AXI4 read
master, decoded by six engine partitions of four lanes each and returned in
request order on four cluster ports. Tables and the tile index are loaded over
AHB-Lite, and March C- memory BIST runs through an IEEE 1149.1 TAP. The block is
implemented in ASAP7 at 1.0 GHz as two hardened levels, `wdc_engine` (placed six
times, four SRAM macros each) and `wdc_top`. Release 1.1 adds an error log to
the top (ERRLOG, ERRCOUNT, STATUS bit 9 `axi_error_seen`, ID revision 2) as a
functional ECO on the routed top of release 1.0; the engine is unchanged.

![Release 1.1 top level: six engines in two rows of three around the spine](doc/img/wdc_top_eco_final.png)

The picture shows the final top layout of release 1.1, drawn by
`flow/picture.tcl` (`make eco-pictures`); `doc/img/wdc_top_eco_new_cells.png`
shows only the cells that the ECO adds, in the spine,
`doc/img/wdc_top_final.png` the top of release 1.0 and
`doc/img/wdc_engine_final.png` the engine. Measured results are in the
results datasheet (`doc/results.rst`), integration rules and the hand-off
views in the integration notes (`doc/integration.rst`), and the
implementation tools in `tools/README.rst`.

**Status.**

| Release | What it signs off | Sign-off | Commit |
|---|---|---|---|
| 1.0 | `wdc_engine` and `wdc_top` | SIGNOFF PASS on both levels in the run of record and in `signoff run --release` (run 011) | `ffdf636`, figures `857889e` |
| 1.1 | `wdc_top` with the error log, on the 1.0 engine | SIGNOFF PASS on the 1.1 top in the run of record (run 013), with the engine's whole run passing beside it; `signoff run --release` SIGNOFF PASS, 31 passed, record 19 of 19 (run 013) | `68266a9`, figures `bcdd736` |

Release 1.0's run of record (run 011) was a fresh clone of commit `ffdf636`
with an empty `build/`, `make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8
CPUS=0-7 CHECK_CPUS=8-14`, 68 minutes, every own check passing.
Release 1.1 is an ECO on that top: `make eco-routed` rebuilds the 1.0 top
from the released scripts when it is missing, copies the changed logic in
and routes it, and `make signoff-eco` judges it with its own configuration
(`signoff/wdc_top_eco.toml`: the locked top limits, a `[frozen]` table on
the 1.0 top and a goal of at most 3,700 added cells). In the run of record (run 013) a fresh clone with an empty `build/` built the 1.0 layouts and ran the engine's sign-off, then ran the ECO's make target and its whole sign-off run with `--record`: SIGNOFF PASS, 30 checks passed, and every own check passed on the 1.1 layout.
The committed `rtl/` and `tb/` stay those of release 1.0 (the RTL frozen at
`16439e2`), so `make signoff` still builds and signs off 1.0; release 1.1's
RTL and bench are the patches `eco/rtl.patch` and `eco/tb.patch`.

## Targets and results

Figures come from the runs of record, run 011 for release 1.0 and run 013
for release 1.1 (`runs/011_run_of_record.rst`, `runs/013_release_1_1.rst`),
unless a row names another source. The engine is the same in both
releases.

| Target | Limit | Release 1.0 (run 011) | Release 1.1 top (run 013) | State |
|---|---|---|---|---|
| Setup at SS, all four modes | >= 0 ps (closure aim about +20 ps) | engine +33.2 ps, top +23.5 ps | top +20.1 ps | met |
| Hold at SS and FF, all four modes | >= 0 ps (closure aim about +10 ps) | engine +10.5 ps, top +10.7 ps (both at FF) | top +10.7 ps (FF) | met |
| Flat timing, both levels, 8 sessions | >= 0 ps | setup +27.3 ps, hold +12.1 ps | setup +19.2 ps, hold +12.1 ps | met |
| SLVT share per level | <= 25% | engine 2.54%, top 3.61% | top 3.47% | met |
| Request to `m_axi_arvalid` | <= 11 cycles | 10 cycles | 10 cycles | met |
| Sustained weights per cycle | >= 24 (six engines) | 24.06 | 24.06 | met |
| Engine utilization, routed | 56% (own check: 55% to 56%) | 55.61% | same engine | met |
| Engine outline | <= 16,150 um2 | 158.33 x 100.71 um, 15,945 um2 | same engine | met |
| Top outline | <= 138,900 um2, about 2:1, channels <= 10 um | 534.82 x 256.77 um, 137,325 um2 (2.08:1), 9.9 um | unchanged ([frozen] outline) | met |
| Scan chains | 6 per engine, 8 top, within 10% | 1374 to 1375 and 1230 to 1231 flops | top 1231 to 1293 flops (3.8%) | met |
| Scan shift (44 chains), BIST (24 macros), reset check on final netlists | pass | pass | pass | met |
| Port skew at port registers | <= 50 ps | engine 10.1 ps, top 43.5 ps | top 42.8 ps | met |
| Static IR drop per rail | <= 3% at 1.25x load | VDD 0.215% + 1.767% = 1.981%, 2.477% at 1.25x; VSS 0.231% + 1.824% = 2.055%, 2.569% at 1.25x | top VDD 1.770%, VSS 1.826%; with the engine's, 2.482% and 2.571% at 1.25x | met (estimate) |
| Power, sustained workload at TT | estimate | engine 38.12 mW, top 250.45 mW with six engines | top 251.24 mW with six engines | estimate |
| Cells per level | engine 48,000, top 34,000 (sign-off allows 1.5 times) | engine 33,042, top 35,503 synthesized | top 37,311 synthesized | met |
| Cells added by the ECO | <= 3,700 (WDC Specification, section 14.2) | n/a | 2,602 (195 removed, 0 resized or moved) | met |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 control | engine 28 and 18; top 30 and 19 | top 30 and 19 | met |

The engine count follows the specification's rule (the total nearest 209,000
cells): trial synthesis gave 32,419 cells per engine, so six engines total
about 234,000 and eight about 300,000 (run 001). Six engines sustain 24
weights per cycle, which the requirements accept and the sign-off limits
hold.

Power and IR figures rest on the typical-only SRAM views and on the
analysis feeding each engine's current at the middle of its M6 pins, so
they are estimates. The 1.25x figures above add the two levels' drops and
scale them by 1.25.

## Open items and checks not made

- Crosstalk: the project's bound (`make crosstalk`: coupling doubled for
  setup at SS, removed for hold at FF, every mode) fails at both levels
  (run 012). Engine: hold -3.9 ps at SRAM write-data pins, setup met
  (+27.0 ps). Top 1.0: setup -140.6 ps, hold -4.3 ps; top 1.1: setup
  -139.7 ps, hold -5.0 ps. The setup misses are the read-data broadcast from
  `u_axi_master.half_data_q` to the engines' `fch_r_data` pins, and on the
  1.1 top also 300 of the ECO's new nets (worst -84.4 ps); the hold misses
  are input ports into their first registers. A spacing rule on the ECO's
  new nets left the router with 23,000 to 42,000 markers and was taken out,
  so the paths are listed, not repaired. The bound has no timing windows
  and is pessimistic; each level's report lists the nets of every failing
  path.
- Port skew: the top's 43.5 ps (42.8 ps on the 1.1 top) comes from the
  return paths' gated trees (run 014). A change to the balance on the global
  routes gives 21.1 to 25.6 ps but costs 18 ps of setup; it needs a full top
  build, which the ECO's frozen clock tree does not allow, and is kept as
  `runs/014_gated_leaf_balance.patch` for the next one.
- DRC runs on a sample of windows. Two further draws of each level passed
  (run 012, `runs/012_drc_windows.txt`), beside the run of record's.
- Five mutant survivors that no port shows stand in `signoff/pending` with
  their reasons (release 1.0 configuration). The 1.1 top's run passed with no open item, and its one control survivor is the same number 94.
- The release 1.1 bench: a second mutant draw (`--seed 2`) caught 25 of 30,
  below the 85% bar, all survivors in release 1.0 logic; its read checks
  accept any sample cycle in the access window; set against clear of bit 9
  is checked only against bit 8 set in the same cycle; the OKAY outcome of
  an access in the first cycle after `rst_n` was never reached (run 013,
  section 4).
- The gate-level benches carry no timing. In shift mode the flat timing
  check under sta leaves the registers behind clock gates whose test enable
  is held at 1 untimed, so its shift figures cover the ungated registers
  only.
- The SRAM models' fault code is repeated in two files, and the RTL's two
  SRAM wrappers are not factored, since the RTL is frozen.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification, interface, integration notes, results datasheet, review table, protocol model (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, SRAM models, gate-level benches (`tb/gate`) |
| `eco/` | release 1.1: the RTL and bench patches that make applies to a copy, the new and changed registers |
| `model/` | reference model, case generator, throughput model, Murphi models |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | SDC of each level, one file for the four modes |
| `flow/` | one layout script per stage, level settings, the release 1.1 ECO stages (`flow/eco_*.tcl`, `flow/eco.mk`) |
| `scripts/` | floorplan check, layout checks (flat timing, SLVT, utilization, chains), scripts of the netlist checks |
| `tools/` | everything that names the implementation tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `runs/` | run table and run records |

## Building and testing

### Continuous integration

CI runs `.ci/run` on a clean checkout, which calls `make test`. The newest
configuration, now release 1.1 (`signoff/wdc_top_eco.toml`), runs the
sign-off command on its bench, coverage and mutants, its early runs and
the flow of its main partition, the engine, through global placement with
the floorplan check, its fault target and the equivalence proof of the
placed netlist. Release 1.0 (`signoff/wdc_top.toml`) keeps its bench,
coverage and early runs. The reference model's self-test (`make
model-check`) runs beside them. The mutants of a released configuration
leave CI, because its RTL and bench are frozen and its release recorded
them in its run of record (run 011 for 1.0, run 013 for 1.1), so a later
landing cannot change them. `CI_NEWEST` in the Makefile names the newest
configuration. Release 2.0 (`signoff/wdc8_top.toml`) takes its place once
its bench target, its early runs and the placed flow of `wdc8_engine` with
its equivalence proof exist, and 1.1 then keeps its bench, coverage and
early runs alone.

`make test` first builds the inputs that several checks share (the placed
engine and top, the engine's views, the top's bump sources, the patched
sources and the 1.1 top's netlist) on every core, and then runs four jobs
side by side, each pinned to its own cores, as the following table shows.
A released configuration has cores 8-11 to itself while it is the only
one, and cores 8-9 or 10-11 once there are two.

| Job | Cores | Threads | Targets, in order |
|---|---|---|---|
| Newest configuration | 0-7 | 8 | bench, coverage and mutants (`ci-bench-wdc_top_eco`) |
| Release 1.0 | 8-11 | 4 | bench and coverage (`ci-bench-wdc_top`), `early-wdc_engine`, `early-wdc_top` |
| Flow | 12-14 | 3 | `ci-flow`, the newest configuration's early runs (`early-wdc_top_eco`), `make model-check` |

Each target prints its time on a line of its own (`CI flow ci-flow: N s on
cores 12-14`, for example), each job its total, and `make test` closes
with the whole time. The time of a clean-clone `.ci/run` with an empty `HOME`
on the machine's 15 cores is given in the following table.

| Commit | Configuration run in full | Time of `.ci/run` |
|---|---|---|
| not yet measured | release 1.1 | not yet measured |

The rules need GNU make 4.4 or later, for `.NOTINTERMEDIATE`, which keeps a
missing target from starting the engine's synthesis again in a kept
`build/` after a pull (runs 012 and 013).

### Sign-off and other targets

`make signoff` builds both levels from the checkout to GDS (`make
engine-routed top-routed`), runs the sign-off command on each, the engine
first, and the project's own checks, which `make -j2 signoff CPUS=0-7
CHECK_CPUS=8-14` runs beside the top's sign-off run (`SIGNOFF_FLAGS` passes
`--record` or `--release` to the whole runs): `make netlist-checks` (scan shift
through every chain, memory BIST of every macro and the four-state reset
check, in simulation of the final netlists) and `make layout-checks` (flat
timing across both levels in every mode at SS and FF, SLVT share, routed
utilization and chain balance). It then builds the release 1.1 ECO and runs
the sign-off command and the same own checks on it (`make eco-checks`).
`make signoff-eco` runs release 1.1 alone: the engine's sign-off run, the
ECO's layout (`make eco-routed`), its sign-off run and its own checks. Each
own check has a fault target that must fail on a bad input. `make signoff`
runs outside CI.

`make wdc8-checks` runs the same own checks and fault targets on the release
2.0 layouts, `wdc8_engine` and `wdc8_top`: scan shift through all 56 chains,
BIST of all 32 macros, the four-state reset check, flat timing, SLVT share,
engine utilization, chain balance and the crosstalk bound at both levels. The
gate-level benches for eight engines are the patch `wdc8/gate.patch` over the
copy of `tb/gate`. `WDC8_CHECK_ENGINE_DIR` and `WDC8_CHECK_TOP_DIR` name the
layout folders, by default those of this build.

`make handoff` writes each 1.0 level's hand-off folder (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, an SDC for each mode and a STIL scan
description), and `make handoff-eco` the 1.1 top's, in a folder of its own.
`make crosstalk` runs the crosstalk bound, `make parallel-runs` reports the
wide buses' side-by-side runs, `make pictures` and `make eco-pictures` draw
the layouts. `make model` runs the Murphi protocol models (needs the Debian
package `rumur` and four cores for its five-minute limit), `make cases`
regenerates the test cases, and `make throughput` runs the cycle model.

Needed tools: the `signoff` sign-off command, which is the project's
sign-off, Verilator, OpenROAD, Yosys, KLayout, Python 3.11 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.
