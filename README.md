# Rainier-WDC weight decompressor

WDC serves 32x32 INT8 weight tiles to the compute array of an edge NPU. Tiles
are stored in LPDDR5 as canonical-Huffman streams, fetched over an AXI4 read
master, decoded by engine partitions of four lanes each and returned in
request order on four cluster ports. Tables and the tile index are loaded over
AHB-Lite, and March C- memory BIST runs through an IEEE 1149.1 TAP. The block is
implemented in ASAP7 at 1.0 GHz as two hardened levels in three releases:

- Release 1.0: `wdc_engine` (placed six times, four SRAM macros each) and
  `wdc_top`, six engines, 24 macros.
- Release 1.1: an error log in the top (ERRLOG, ERRCOUNT, STATUS bit 9
  `axi_error_seen`, ID revision 2) as a functional ECO on the routed top of
  release 1.0; the engine is unchanged.
- Release 2.0: the eight-engine derivative of release 1.1, `wdc8_engine`
  (the same engine RTL, reshaped to 131.2 x 121.5 um) and `wdc8_top` (eight
  engines in two rows of four, 32 macros, 594.6 x 298.4 um), which the
  requirements plan: 32 weights per cycle.
- Release 2.1: new layouts of both eight-engine levels, whose top RTL
  carries five fixes at the ports and status registers
  (`wdc8/rtl_fixes.patch`, `wdc8/rtl_table_busy.patch`): the handshake
  outputs are held by the synchronized resets from the fall of `rst_n` and
  `hresetn`, a cluster holds at most a quarter of the slots, `table_busy`
  counts each request and tile with its own copy only, the TAP's update
  stages load on the falling tck edge, and `rst_n` no longer clears the
  BIST fail bits. The layout stages carry the crosstalk and margin changes
  of runs 024, 025, 029 and 030, and the table status of a released slot
  enters the routed top as a functional ECO (run 031).

Releases 1.0, 1.1 and 2.0 are not built again with the fixes and keep the
five faults (WDC Specification, section 3.5; design review, P1 to P5):
a port can complete a handshake at the first clock edge after its reset
falls, two clusters that hold their return ready low can take every slot
and stop a third cluster's tiles, `table_busy` can read 1 for a copy with
no tile in flight, a BIST start closes the request ports half a tck period
late, and a Capture-DR of MBIST_STATUS just after `rst_n` falls can show a
failed run as passed.

![Release 2.1 top level: eight engines in two rows of four around the spine](doc/img/wdc8_top_final.png)

The picture shows the final top layout of release 2.1 (run 031), drawn by
`flow/picture.tcl` (`make wdc8-pictures`); `doc/img/wdc8_engine_final.png`
shows its engine (those of release 2.0 are in its release commit), `doc/img/wdc_top_eco_final.png` the top of release 1.1
(`doc/img/wdc_top_eco_new_cells.png` only the cells that its ECO adds),
`doc/img/wdc_top_final.png` the top of release 1.0 and
`doc/img/wdc_engine_final.png` its engine. Measured results are in the
results datasheet (`doc/results.rst`), integration rules and the hand-off
views in the integration notes (`doc/integration.rst`), and the
implementation tools in `tools/README.rst`.

**Status.**

| Release | What it signs off | Sign-off | Commit |
|---|---|---|---|
| 1.0 | `wdc_engine` and `wdc_top` | SIGNOFF PASS on both levels in the run of record and in `signoff run --release` (run 011), and again in one `make signoff` from a fresh clone of `3e9db3c` (run 033) | `ffdf636`, figures `857889e` |
| 1.1 | `wdc_top` with the error log, on the 1.0 engine | SIGNOFF PASS on the 1.1 top in the run of record (run 013), with the engine's whole run passing beside it; `signoff run --release` SIGNOFF PASS, 31 passed, record 19 of 19 (run 013). Its whole run on the build of run 031's `make signoff` failed `gatesim` by a time-out (run 032); with `patience = 2` in its configuration its whole run in one `make signoff` from a fresh clone was stopped before it ended, with every check that had ended passing, `gatesim` included (run 033) | `68266a9`, figures `bcdd736`, configuration `3e9db3c` |
| 2.0 | `wdc8_engine` and `wdc8_top` | SIGNOFF PASS on both levels in the run of record (run 019); `signoff run --release` SIGNOFF PASS on `wdc8_engine` (29 passed, record 17 of 17), and on `wdc8_top` (30 passed, record 19 of 19), in run 019 and again on the build of a fresh clone's `make signoff` (run 023) | layouts `44d2db3`, configurations `96db940`, figures `5a7d852` |
| 2.1 | `wdc8_engine` and `wdc8_top`, with the port fixes and the table status ECO | `signoff run --release` SIGNOFF PASS on `wdc8_engine` (29 passed, record 17 of 17, run 031) and on `wdc8_top` (30 passed, record 19 of 19, run 032), both on the build of a fresh clone's `make -j4 signoff` (run 031), and again both in one `make -j4 signoff` from a fresh clone of `3e9db3c`, which built every level byte for byte as before (run 033). The top's figures of the ECO layout were recorded first (run 032), since the ECO's cone cells had put 1,746 endpoints under exceptions against the 1,742 of run 030's record | layouts `73afcef`, bench `8404ba9`, figures `e3f4812` |

By the requirements' rule the design is signed off when one `make signoff`
gives SIGNOFF PASS at every level and the project's own checks pass. One
`make -j4 signoff` from a fresh clone of `3e9db3c` (run 033) gave SIGNOFF
PASS at four of the five levels (the 1.0 engine and top, and both
2.1 levels under `--release`), and every own check passed but the 2.1
top's crosstalk bound (setup at x2.0 at SS, -76.7 ps at 65 endpoints),
which ends its release 2.1 chain with an error. The 1.1 top's whole run
was stopped before it ended, with every check that had ended passing. The
design is therefore not signed off;
that miss stands in `signoff/pending` with its figure
(`wdc8_top_crosstalk_x2_setup`).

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

Release 2.1 changes the eight-engine top's RTL by the patches
`wdc8/rtl_fixes.patch` and `wdc8/rtl_table_busy.patch` over release 2.0's
(applied by default, `WDC8_RTL_FIXES=0` leaves both out), its bench by
`wdc8/tb_fixes.patch` and `wdc8/tb_table_busy.patch`, the layout scripts'
settings of the eight-engine levels (`flow/wdc8_engine.cfg.tcl`,
`flow/wdc8_top.cfg.tcl`) and stage steps that only those levels set. The
top is laid out from the RTL without the second patch
(`build/wdc8/layout_rtl`), whose change the ECO stage's last step builds
into the routed top from the mended RTL's netlist
(`build/wdc8_top/eco_synth`, `scripts/eco_cones.py`), so the layout
before that step is run 030's byte for byte. This checkout's `make signoff-wdc8` builds
and signs off the 2.1 layouts. Release 2.0 is built from its release
commit, in a work tree of its own with an empty `build/`:

    git worktree add ../wdc-2.0 74f7ce1
    cd ../wdc-2.0 && make signoff-wdc8

Some steps and patches stay in the tree for the releases that used them,
and no build of this checkout runs them: the ECO stage's named-cell
swaps (`eco_cell_flavors`, `eco_hold_cell_flavors` in `flow/eco.tcl`),
which release 2.0's top sets at `74f7ce1`; the two-entry output buffer
at each return port (`wdc8/rtl_return_buffer.patch`,
`WDC8_RETURN_BUFFER=1` with `WDC8_RTL_FIXES=0`), a candidate of run 025
built at `652826e`; and run 014's balance of the gated leaves
(`runs/014_gated_leaf_balance.patch`), written against the 1.0 top at
`3eb000d` and taken into the flow as `gated_leaf_balance` for release
2.0.

Release 2.0 leaves every released file as it is. Its RTL is the patch
`wdc8/rtl.patch` over a copy of the 1.1 sources (the engine and top renamed
`wdc8_engine` and `wdc8_top`, `NUM_ENGINES` = 8, ID 0x5744_0803, IDCODE
part number 0x5DC8), its bench `wdc8/tb.patch`, `wdc8/tb_survivors.patch`
and `wdc8/tb_survivors2.patch` over a copy of the 1.1 bench, and its
gate-level benches `wdc8/gate.patch`.
Its levels use the stage scripts of release 1.x with level settings of
their own (`flow/wdc8_engine.cfg.tcl`, `flow/wdc8_top.cfg.tcl`) and its own
locked limits. The stage scripts gained steps that run only where a level
sets them (`own_clock_nets`, `eco_rounds`, `eco_hold_setup_margin`,
`eco_hold_cell_flavors`, `eco_cell_flavors`, `eco_slew_after_hold`, run
021), which only `wdc8_top` does; the 2.0 engine came out byte for byte the
same after each change, and the 1.x layouts built again from a fresh
clone gave the figures of their runs of record in every digit (run 023). `make signoff-wdc8` builds both 2.0 levels, runs their whole
sign-off runs with `--record` and the own checks of the 2.0 layouts.
Release 2.0's run of record (run 019) built both layouts in the kept
build folder with `make wdc8-top-routed THREADS=8`, ran the engine's and then
the top's whole sign-off run with `--record` (SIGNOFF PASS, 28 and 29
checks passed) and the own checks of both 2.0 layouts (`make wdc8-checks`).
It was not a fresh clone. Run 023 ran `make signoff` of all five levels from
a fresh clone of `74f7ce1` with an empty `build/`: every level gave its
release's figures again (the 2.0 DEFs byte for byte those of run 019), the 1.0 engine and top, the 2.0 engine (with
`--record`) and the own checks of all three tops passed, and `signoff run
--release` gave SIGNOFF PASS on `wdc8_engine` (29 passed, record 17 of 17)
and `wdc8_top` (30 passed, record 19 of 19). The whole runs of the 2.0 and
1.1 tops were killed when two top-level runs met and the machine ran out
of memory, and were run again one at a time in the same build folder; the
top levels' whole runs now take turns (run 023).

## Targets and results

Figures come from the runs of record, run 011 for release 1.0, run 013
for release 1.1, run 019 for release 2.0 and run 031 for release 2.1
(`runs/011_run_of_record.rst`, `runs/013_release_1_1.rst`,
`runs/019_wdc8_run_of_record.rst`, `runs/031_table_busy_eco.rst`),
unless a row names another source; release 2.1's figures come from the
`--release` runs of runs 031 (engine, whose figures equal run 030's in
every digit) and 032 (top, on run 031's build, `runs/032_release_2_1_record.rst`). The 1.0 engine serves releases 1.0 and 1.1.
Release 2.0 has limits of its own: the engine's equal the 1.0 engine's, and
the top's hold 32.0 weights per cycle, 11 cycles of latency and a die area
of at most 180,000 um2.

| Target | Limit | Release 1.0 (run 011) | Release 1.1 top (run 013) | Release 2.0 (run 019) | Release 2.1 (runs 031 and 032) | State |
|---|---|---|---|---|---|---|
| Setup at SS, all four modes | >= 0 ps (closure aim about +20 ps) | engine +33.2 ps, top +23.5 ps | top +20.1 ps | engine +34.2 ps, top +1.0 ps | engine +73.2 ps, top +8.4 ps | met, top under the aim |
| Hold at SS and FF, all four modes | >= 0 ps (closure aim about +10 ps) | engine +10.5 ps, top +10.7 ps (both at FF) | top +10.7 ps (FF) | engine +11.0 ps, top +8.0 ps (both at FF) | engine +12.1 ps, top +13.1 ps (both at FF) | met |
| Crosstalk bound, 16 sessions a level (coupling x2.0 for setup at SS, x0.0 for hold at FF) | >= 0 ps (own check) | engine hold -3.9 ps; top setup -140.6 ps, hold -4.3 ps (run 012) | top setup -139.7 ps, hold -5.0 ps (run 012) | engine 3 of 16 fail, setup -106.9 ps; top 8 of 16, setup -358.2 ps, hold -18.3 ps (run 024, sign-off's extraction) | engine 16 of 16 pass; top 13 of 16, setup at x2.0 -76.7 ps (65 endpoints, one of them the ECO's `table_busy_q[0]` at -66.3 ps), hold +12.2 ps at x0.0 | open: top setup at x2.0 |
| Flat timing, both levels, 8 sessions | >= 0 ps | setup +27.3 ps, hold +12.1 ps | setup +19.2 ps, hold +12.1 ps | setup +5.8 ps, hold +8.9 ps | 8 of 8 sessions pass, setup +7.7 ps, hold +12.1 ps | met |
| SLVT share per level | <= 25% | engine 2.54%, top 3.61% | top 3.47% | engine 2.48%, top 6.82% | engine 3.38%, top 14.91% | met |
| Request to `m_axi_arvalid` | <= 11 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles (run 031) | met |
| Sustained weights per cycle, over whole tile periods (run 027) | >= 24 (six engines), >= 32 (eight) | 24.00 | 24.00 | 32.00 | 32.00 (run 031; 31.998 unrounded, run 027) | met |
| Engine utilization, routed | 56% (own check: 55% to 56%) | 55.61% | same engine | 55.70% | 55.95% | met |
| Engine outline | <= 16,150 um2 | 158.33 x 100.71 um, 15,945 um2 | same engine | 131.22 x 121.50 um, 15,943 um2 | 131.81 x 122.31 um, 16,122 um2 | met |
| Top outline | 1.x: <= 138,900 um2; 2.0: <= 180,000 um2; about 2:1, channels <= 10 um | 534.82 x 256.77 um, 137,325 um2 (2.08:1), 9.9 um | unchanged ([frozen] outline) | 594.59 x 298.35 um, 177,396 um2 (1.99:1), 9.9 um | 596.97 x 299.97 um, 179,073 um2 (1.99:1) | met |
| Scan chains | 6 per engine, 8 top, within 10% | 1374 to 1375 and 1230 to 1231 flops | top 1231 to 1293 flops (3.8%) | 1374 to 1375 and 1321 flops (0.00%) | 1374 to 1375 and 1299 to 1300 flops | met |
| Scan shift (44 or 56 chains), BIST (24 or 32 macros), reset check on final netlists | pass | pass | pass | pass, 56 chains and 32 macros | pass, 56 chains and 32 macros | met |
| Port skew at port registers | <= 50 ps | engine 10.1 ps, top 43.5 ps | top 42.8 ps | engine 11.1 ps, top 49.8 ps | engine 9.4 ps, top 47.9 ps at SS | met, top over the aim of 45 ps |
| Static IR drop per rail | <= 3% at 1.25x load | VDD 0.215% + 1.767% = 1.981%, 2.477% at 1.25x; VSS 0.231% + 1.824% = 2.055%, 2.569% at 1.25x | top VDD 1.770%, VSS 1.826%; with the engine's, 2.482% and 2.571% at 1.25x | VDD 0.171% + 1.647% = 1.818%, 2.27% at 1.25x; VSS 0.169% + 1.599% = 1.768%, 2.21% at 1.25x | VDD 0.171% + 1.633% = 1.804%, 2.26% at 1.25x; VSS 0.169% + 1.489% = 1.658%, 2.07% at 1.25x | met (estimate) |
| Power, sustained workload at TT | estimate | engine 38.12 mW, top 250.45 mW with six engines | top 251.24 mW with six engines | engine 37.65 mW, top 327.44 mW with eight engines | engine 38.04 mW, top 331.36 mW with eight engines | estimate |
| Cells per level | engine 48,000, top 34,000 (sign-off allows 1.5 times) | engine 33,042, top 35,503 synthesized | top 37,311 synthesized | engine 33,042, top 40,517 synthesized | engine 33,042, top 40,107 synthesized from the mended RTL (63,398 after routing) | met |
| Cells added by the ECO | <= 3,700 (WDC Specification, section 14.2) | n/a | 2,602 (195 removed, 0 resized or moved) | n/a | 165 cone cells and 2 buffers, 66 removed, 1 resized (table status) | met |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | engine 100% and 100%, top 100% and 99.87% | met |
| Mutants | 26 of 30, 14 of 20 control | engine 28 and 18; top 30 and 19 | top 30 and 19 | engine 28 and 18; top 30 and 19; `--seed 2` engine 28 and 19, top 28 and 18 (run 026) | engine 28 and 18; top 30 and 19 | met |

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

Release 2.0:

- Thin margins on the 2.0 top in its run of record (run 019): setup
  +1.0 ps (`ret1_ready` into cluster 1's clock gate), hold +8.0 ps at FF,
  port skew 49.8 ps against 50 ps, all under the closure aims of about
  +20 ps and +10 ps. Run 021 traces each last miss and its fix in the ECO
  stage; a next build should widen them in the tree and routing stages.
- Crosstalk bound on the 2.0 layouts: on sign-off's own extraction (run
  024) the engine fails 3 of 16 sessions (setup -106.9 ps at x2.0) and the
  top 8 of 16 (setup -358.2 ps at 966 endpoints, hold -18.3 ps at 64
  endpoints). The figures of run 019 (-79.3 ps, -276.9 ps and -7.2 ps) were
  read on the layout tool's own extraction, whose x1.0 sessions differed
  from sign-off by up to 62 ps (run 024). Release 2.1 answers them.
- Mutants: the 2.0 top's default draw left one survivor (95, an idle
  input buffer's enable, as 1.x's 94) and its second draw (`--seed 2`)
  eight (run 018). New bench steps catch 92 and 95 (run 022) and 98, in
  every one of its 56 readings (run 026), and 4, 32, 93 and 102 have
  their reasons in `signoff/pending`. The 2.0 engine's second draw left
  seven survivors (run 022): new bench steps catch 2, 3, 99 and 108, and
  19, 25 and 90 have their reasons (run 026). On the bench of run 026 the
  second draws give the engine 28 of 30 and 19 of 20 and the top 28 of 30
  and 18 of 20, and every draw passes its bars.
- `make signoff` from a fresh clone (run 023) did not end in one piece:
  the 2.0 and 1.1 tops' whole runs were killed for memory beside the other
  chain's top run, and were run again one at a time in the same clone.
  The lock that now makes the top levels' runs take turns ran in one
  `make signoff` from a fresh clone in run 033.
- The sign-off bench's runs take 52.4 s together in the sign-off command's
  simulator, one run to a core (55.1 s for the bench of run 022 measured
  the same way, 85 s in the command's own sum on a loaded machine), against
  the 40 s that the command asks for all runs together, so its gate runs
  and mutants are slow. Each run alone takes at most 15.4 s (run 026).
- The ECO stage's round of repairs in `flow/eco.tcl` repeats the
  repair steps of the 1.1 ECO's script `flow/eco_route.tcl`, which stays as
  released.

Release 2.1 (runs 024 to 033):

- The crosstalk bound fails at the top's setup at x2.0 in func, capture
  and mbist mode: -76.7 ps at 65 endpoints (run 031). Its other sessions pass (setup +8.4 ps at
  x1.0, hold +12.2 ps at x0.0), and the engine passes all 16. The classes
  are the read-data skid registers behind `m_axi_rdata`, the request
  ports' registers, the return paths' control registers and head clock
  gates, and a scan input into the configuration crossing whose setup
  bound in func and hold in shift leave a narrow window. The ECO adds
  `u_scheduler.table_busy_q[0]` (-66.3 ps), whose cone ends in an INVx1
  driving 17.5 fF, since the ECO step repairs against the layout's own
  extraction; it meets setup by +95.0 ps at x1.0 (run 032).
- Setup on the top at SS is +8.4 ps, under the closure aim of +20 ps. Its
  worst paths are `ret2_ready` into cluster 2's head clock gate (+8.4 ps),
  whose clock comes about 200 ps before its registers', `ret3_ready` into
  cluster 3's `last_pending_q` (+8.5 ps) and the scan input above (+13.1
  ps, a 1.0 ns bound from clk to hclk). Port skew is 47.9 ps at SS, under
  the limit of 50 ps and over the aim of 45 ps: the ECO stage moves the
  port registers later than 45 ps onto an earlier leaf, and the clock wire
  to the new leaf gave back up to 8 ps (runs 030 and 031).
- The bound's shift sessions leave the registers behind clock gates
  untimed (`signoff/pending`, run 024).
- The sign-off bench's runs take about 53 s together against the command's
  40 s (run 028), and the change-of-copy step adds 10.9% to the traffic
  run's cycles (72.4 s in the command's own sum in run 031, on a loaded
  machine); each run alone takes at most about 19 s.
- Release 2.1's sustained rate meets 32.0 only at the two printed decimals
  (31.995 unrounded in the sign-off command's simulator, run 027), since a
  cluster's quarter of the slots makes a dispatch wait at times.
- Release 2.1 keeps release 2.0's ID register and IDCODE, so software
  cannot tell the two apart.
- The TAP's instruction update on the falling tck edge cannot be seen at
  any port, so only the start bit's update has a bench step (run 028).
- `make signoff` has not run in one piece. Run 033's `make -j4 signoff`
  from a fresh clone of `3e9db3c` built every layout byte for byte as in
  runs 031 and 032 and gave SIGNOFF PASS at four of the five levels (both
  2.1 levels under `--release`), every own check passing but the 2.1
  top's crosstalk bound above. The 1.1 top's whole run, the last of the
  three top levels' runs that take turns on the lock, started 4 h 45 min
  after the start and was stopped 69 minutes in, before it ended, with every
  check that had ended passing. The 1.0 and 2.1 tops' runs took 98 and
  134 minutes, and while one of them held the lock the other chain's
  cores idled but for its own checks. `SIGNOFF_TOP_CPUS` and
  `SIGNOFF_TOP_JOBS` now give the top levels' runs a CPU set and job
  count of their own, so that each can take the whole machine in its
  turn; that has not been run yet.
- The 1.1 top's `gatesim` timed out in run 032: the final netlist's
  `errlog_saturation` run, 1 ms of simulated time, gave no verdict within
  the command's 20 minutes, also alone on the machine, while the
  synthesized netlist's runs of the same test took 689 to 775 s. The
  bench has changed since runs 013 and 023 in `60ed95c`. Its configuration
  now sets `patience = 2` (commit `3e9db3c`), which doubles every tool's
  time-out of that level. With it, `gatesim` passed 24 of 24 items in the
  1.1 top's whole run of run 033, in 3,994 s, before that run was
  stopped.
- The table status mend is a functional ECO on the routed top of run 030.
  Laid out again from the mended RTL, the top missed setup by 73.2 ps and
  port skew by 13.4 ps (run 031), so a later full build of the top must
  close again.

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
configuration, release 2.1 (`signoff/wdc8_top.toml`, with the fixes of
`wdc8/rtl_fixes.patch` and their bench steps), runs the sign-off
command on its bench, coverage and mutants, its early runs (`wdc8_engine`
and `wdc8_top` on their placed layouts) and the flow of its main
partition, `wdc8_engine`, through global placement with the floorplan
check, its fault target and the equivalence proof of the placed netlist.
Releases 1.0 (`signoff/wdc_top.toml`) and 1.1 (`signoff/wdc_top_eco.toml`)
keep their bench, coverage and early runs. The reference model's
self-test (`make model-check`) runs beside them. The mutants of a released
configuration leave CI, because its RTL and bench are frozen and its
release recorded them in its run of record (run 011 for 1.0, run 013 for
1.1), so a later landing cannot change them. `CI_NEWEST` in the Makefile
names the newest configuration. The error log's saturation run of 2.x
(`make wdc8-saturation`) stands outside the sign-off bench, whose mutants
would repeat it in every run: it counts 65,533 error tiles in 1.41 million
clk cycles to reach ERRCOUNT's limit, which no shorter stream does, and
takes about 10 s in the simulator against 186 s in the bench's simulator.
It runs in CI's flow job and in `make wdc8-checks`, with a fault target in
which ERRCOUNT wraps and the run fails at the limit
(`make wdc8-saturation-fault`).

`make test` first builds the inputs that several checks share (the placed
1.0 and 2.0 levels, the engines' placed views, the tops' bump sources, the
patched sources and the 1.1 top's netlist) on every core, and then runs
four jobs side by side, each pinned to its own cores, as the following
table shows.

| Job | Cores | Threads | Targets, in order |
|---|---|---|---|
| Newest configuration, 2.1 | 0-6 | 7 | bench, coverage and mutants (`ci-bench-wdc8_top`) |
| Release 1.0 | 7-9 | 3 | bench and coverage (`ci-bench-wdc_top`), `early-wdc_engine`, `early-wdc_top` |
| Release 1.1 | 10-11 | 2 | bench and coverage (`ci-bench-wdc_top_eco`), `early-wdc_top_eco` |
| Flow | 12-14 | 3 | `ci-flow-wdc8`, `wdc8-saturation`, the newest configuration's early runs (`early-wdc8_engine`, `early-wdc8_top`), `make model-check` |

Each target prints its time on a line of its own (`CI flow ci-flow-wdc8: N s
on cores 12-14`, for example), each job its total, and `make test` closes
with the whole time. The time of a clean-clone `.ci/run` with an empty `HOME`
on the machine's 15 cores is given in the following table.

| Commit | Configuration run in full | Time of `.ci/run` |
|---|---|---|
| `88f9f38` | release 1.1 | 1,382 s, by the CI of that landing |
| `645ec9e` | release 2.0 | 2,618 s, exit 0: newest 2,536 s, 1.0 1,285 s, 1.1 740 s, flow 1,618 s; run beside a whole sign-off run on cores 0-7, which shared the newest job's cores, and for its first 25 minutes beside the own checks on cores 12-14, so not the time alone |
| `66314c1` | release 2.0 | 2,018 s, exit 0, by the CI of that landing; the saturation run still in the bench |
| `bc5b0a4` | release 2.0 | 1,294 s, exit 0: inputs 47 s, newest 1,032 s, 1.0 1,209 s, 1.1 739 s, flow 1,246 s (`wdc8-saturation` 13 s); run beside a flat-timing run on cores 9-10 and simulations on cores 12-14, so not the time alone |
| `1edeb03` | release 2.0 | 1,203 s, exit 0, alone on the machine: inputs 49 s, newest 1,059 s, 1.0 1,153 s, 1.1 739 s, flow 1,119 s (`wdc8-saturation` 12 s) |
| `e24e69f` | release 2.0 | 1,133 s, exit 0, alone on the machine: inputs 49 s, newest 996 s, 1.0 1,082 s, 1.1 660 s, flow 1,018 s |
| `7194d39` | release 2.0 bench, 2.1 flow | 1,021 s, exit 0: inputs 49 s, newest 972 s, 1.0 911 s, 1.1 547 s, flow 877 s; run beside a layout trial on cores 0-7, so not the time alone |

The rules need GNU make 4.4 or later, for `.NOTINTERMEDIATE`, which keeps a
missing target from starting the engine's synthesis again in a kept
`build/` after a pull (runs 012 and 013).

### Sign-off and other targets

`make signoff` builds and signs off every level of the three releases as
two chains, which `make -j4 signoff` runs side by side after the patched
sources that both read, each pinned to its own cores
(`SIGNOFF_1X_CPUS`, `SIGNOFF_WDC8_CPUS`, and `SIGNOFF_1X_CHECK_CPUS`,
`SIGNOFF_WDC8_CHECK_CPUS` for their own checks; `SIGNOFF_FLAGS` passes
flags to every whole run). The whole runs of the three top levels take
turns on a lock (`flock`, from util-linux), since two of them beside the
own checks ran out of the machine's 48 GB (run 023). `SIGNOFF_TOP_CPUS` and
`SIGNOFF_TOP_JOBS` set the CPU set and job count of those three runs (by
default the chain's `CPUS` and `THREADS`). The release 1.x chain (`make signoff-1x`)
builds the 1.0 engine to GDS and runs the sign-off command on it, then the
1.0 top and its sign-off run beside the project's own checks: `make
netlist-checks` (scan shift through every chain, memory BIST of every
macro and the four-state reset check, in simulation of the final
netlists) and `make layout-checks` (flat timing across both levels in
every mode at SS and FF, SLVT share, routed utilization and chain
balance). It then builds the release 1.1 ECO and runs the sign-off command
and the same own checks on it (`make eco-checks`). The release 2.0 chain
is `make signoff-wdc8`, below. `make signoff-eco` runs release 1.1 alone:
the engine's sign-off run, the ECO's layout (`make eco-routed`), its
sign-off run and its own checks. Each own check has a fault target that
must fail on a bad input. `make signoff` runs outside CI.

`make signoff-wdc8` builds both release 2.0 levels to GDS (`make
wdc8-top-routed`), runs the whole sign-off run of `wdc8_engine` and then
that of `wdc8_top` beside the own checks of both 2.0 layouts, each whole
run with `--record` (`WDC8_SIGNOFF_FLAGS`).
`make wdc8-bench` runs the 2.0 top's bench, coverage and mutants alone
(`WDC8_BENCH_FLAGS` passes e.g. `--seed 2`, `WDC8_BENCH_OUT` the output
folder), and `make handoff-wdc8` writes both 2.0 hand-off folders
(`build/wdc8_engine/handoff`, `build/wdc8_top/final_layout/handoff`).
`make wdc8-checks` runs the same own checks and fault targets on the release
2.0 layouts, `wdc8_engine` and `wdc8_top`, after the error log's saturation
run on the RTL: scan shift through all 56 chains, BIST of all 32 macros,
the four-state reset check, flat timing (with the clock insertion delay at
each engine's clock pin), SLVT share, engine utilization, chain balance and
the crosstalk bound at both levels. The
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
