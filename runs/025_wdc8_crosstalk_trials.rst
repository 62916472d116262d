..
   ============================================================
   025_wdc8_crosstalk_trials.rst  Crosstalk and margin trials of release 2.1
   ============================================================

==============================================================
Run 025: Crosstalk and Margin Trials of the Eight-Engine Levels
==============================================================

1 Runs
======

Each trial built the eight-engine levels from an empty build folder with
``make wdc8-top-routed``, THREADS=8 (THREADS=4 for B, E, F and J), from a
copy of the working tree with the change named below, and was judged on
its routed and extracted layout. The crosstalk bound's 16 sessions of each
level ran on the final parasitics, which these trials extract from the
DEF as sign-off does (run 024), so the bound's x1.0 sessions give
sign-off's setup and hold at SS and FF. Trials C (both levels) and L (the
top) were also judged with ``signoff run --only slack,clocks,electrical``. The global
route stage's figures are the layout tool's own, on estimated wires with
propagated clocks. The release 1.x layouts were built again with the
flow of commit ``1c66d97`` and with that of trial L, and came out byte
for byte as in run 023, parasitics included.

The following table gives each trial and its change.

=====  ====================================================================
Trial  Change
=====  ====================================================================
A      Final parasitics and the ECO stage's timing from the DEF, extracted
       as sign-off does; setup and design rules repaired in placement, the
       tree and global route with the signal wires' capacitance raised by
       65%; the read-data hold muxes at their half registers; hold in the
       ECO stage at FF with the coupling removed only
B      A, with the engine's placed share at 52.0% (engine only)
C      B, with hold at FF timed both as extracted and with the coupling
       removed, in every mode; each return path's head-gate enable logic
       at its gate, which placement leaves beside the port; one setup
       repair in each ECO round with the slow corner's coupling doubled
       (commit ``1c66d97``)
D      C, with the repairs pricing 1% of the period at 20% of area
E      C, with the two-entry output buffer at each return port
       (``WDC8_RETURN_BUFFER=1``), its registers placed by global placement
F      E, with each return port's registers and their input muxes at the
       port's pins
G      C, with the doubled-coupling repair done once before the ECO rounds,
       then routed and extracted, in place of one in each round
H      G, with repeaters at most 60 um apart on every long wire, and the
       request ports' tile registers at their pins
I      H, with the output buffer as in F
J      I, with every corner timed twice in the ECO stage, SS also with the
       coupling doubled, in place of the repair before the rounds
K      J without the output buffer, with each head gate at the centre of
       its gated registers and its enable logic at the gate
L      K, with the ECO stage of H (hold twice at FF, setup with doubled
       coupling once before the rounds)
=====  ====================================================================

2 Results
=========

The following table gives the bound's worst slacks in ps (failing
endpoints in parentheses), setup at SS and hold at FF in func mode,
with other modes where they fail, and the global route stage's worst
setup at the top.

=====  ======  =============  ==========  ===========  =======  =====================================
Trial  Level   Setup x2.0     Setup x1.0  Hold x0.0    Route    Other
=====  ======  =============  ==========  ===========  =======  =====================================
2.0    engine  -106.9 (16)    +34.2       +1.7                  run 024
2.0    top     -358.2 (966)   +1.3        -18.3 (64)   -36.3    shift hold x0.0 -11.1 (48)
A      engine  +43.6          +58.9       +12.0                 56.8% routed, over the 56%
A      top     -153.0 (171)   -82.6 (3)   +12.1        -102.1   shift hold x1.0 -44.1 (47); shift
                                                                setup x2.0 -192.0 (13)
B      engine  +66.7          +73.2       +12.0                 hold x1.0 +9.9; 55.9%, 131.81 x
                                                                122.31 um, 16,122 um2
C      engine  +66.7          +73.2       +12.0                 16 of 16 pass; sign-off hold
                                                                +12.1 ps, port skew 9.4 ps
C      top     -96.2 (99)     +1.3        +12.2        -33.7    13 of 16 pass; sign-off slack and
                                                                electrical pass, port skew 104.2 ps
D      top     -99.0 (74)     -41.7 (2)   +11.7        -139.4   ready path -41.7 at x1.0
E      top                                             -96.3    at ``port_q`` D; stopped
F      top                                             -194.2   ECO's first repair ended at -157.6
                                                                (92, ``head_q``); stopped
G      engine  +66.7          +73.2       +12.0                 as C
G      top     -117.0 (231)   +3.8        +12.2        -33.7    13 of 16 pass
H      top     -126.2 (148)   +10.1       +12.2        -105.2   13 of 16 pass; SLVT 16.2%
I      top                                             -242.1   ECO's first repair ended at -65.3
                                                                (231, ``port_q``); stopped
J      top                                             -191.8   stopped
K      top     -252.9 (32)    -10.4 (1)   +12.2        -6.1     8 of 16 pass; shift hold x0.0
                                                                -70.1, x1.0 -4.9 (1); SLVT 19.7%
L      engine  +66.7          +73.2       +12.0                 16 of 16 pass; 55.95% routed
L      top     -89.3 (15)     +17.2       +12.1        -96.3    13 of 16 pass; shift hold x0.0
                                                                +1.9, x1.0 +12.5; SLVT 15.4%;
                                                                596.97 x 299.97 um
=====  ======  =============  ==========  ===========  =======  =====================================

3 Findings
==========

The repair for the doubled coupling closes the engine. Its only large
class, the reorder buffer's error flag into its 128 return registers,
passes with +66.7 ps at x2.0, and no spacing rule, register placement or
repeater rule of its own was needed there. The 2% of cell area that the
repair adds is taken by a smaller placed share, which keeps the routed
engine at 55.9%.

At the top the same repair took the worst setup at x2.0 from -358.2 to
-96.2 ps and the failing endpoints from 966 to 99 (C), and the hold misses
at x0.0 are gone once the ECO stage times them. The read-data feed and
branches, the configuration broadcast and dispatch pass the bound without
a spacing rule, so none is applied (design review, X1 and D2).

The classes left at x2.0 are:

- the synchronous reset from ``u_clk_reset_sync.stage2_q`` into the
  return paths' head and store registers (+112.4 ps at x1.0, -117.0 ps at
  x2.0 in G), a single net tree over the whole spine, of which repeaters
  60 um apart took most (H);
- the request ports' first registers from ``req<c>_tile`` (+7.3 ps at
  x1.0, -93.6 ps at x2.0 in G), which stood in the spine about 130 um from
  their pins, and pass at their pins (K);
- the scan inputs from the west edge into engine column 3 (+171.2 ps at
  x1.0, -94.2 ps at x2.0 in G), about 500 um of wire, -28.5 ps with
  repeaters 60 um apart (H);
- ``ret<c>_ready`` into the head clock gate and the return path's control
  registers, and ``head_q`` into the ``ret<c>_data`` ports;
- ``scan_in[48]`` into ``u_ahb_slave.addr_q[8]``, whose setup in func (a
  bound of 1.0 ns) and hold in shift (from clk into hclk) leave a narrow
  window: with SS also timed at x2.0 in the ECO stage, its hold repair at
  x0.0 padded it until setup at x2.0 missed by 252.9 ps on the return
  data it shares no wire with, and hold still missed by 70.1 ps (K).

Three attempts made things worse and were dropped. Trial D's higher price
on slack left global route at -139.4 ps. In trial C the ECO stage read the
extraction again after its doubled-coupling repair, over nets that the
repair had changed, and the layout tool warned of stale wires on 1,212
nets; G routes and extracts that repair first. Trial K's twin scenes at
SS with the coupling doubled are replaced by G's single repair in L.

4 The choice for ``ret<c>_ready``
=================================

Both variants of the plan were built through the tree stage and global
route with propagated clocks (design review, X4), and a third was built
after the first two failed.

========  ==================================================  ==================================
Trials    Variant                                             Result
========  ==================================================  ==================================
C, G, H   head gate and its enable logic beside the port      global route -33.7 ps (C); the
                                                              gated registers in the spine were
                                                              clocked 104 ps late, port skew
                                                              104.2 ps in sign-off (C), and
                                                              ``head_q`` into ``ret2_data``
                                                              missed by 126.2 ps at x2.0 (H)
E, F, I,  two-entry output buffer at each return port         global route -96.3 ps with its
J                                                             registers in the spine (E), -192 to
                                                              -242 ps with them at the ports (F,
                                                              I, J), the ECO stage's first repair
                                                              ending at -65 to -158 ps
K, L      head gate at the centre of its gated registers,     global route -6.1 ps (K); the
          its enable logic at the gate                        ready paths +10.4 ps at x1.0 and
                                                              -31.8 ps at x2.0 (K), +36.1 ps
                                                              and -13.2 ps (L)
========  ==================================================  ==================================

The third variant is taken: the gate stands with the registers that it
clocks, so its gated tree stays short, and the enable logic that
``ret<c>_ready`` feeds stands beside it. The output buffer stays a build
option (``WDC8_RETURN_BUFFER=1``, commits ``12ea18e`` and ``652826e``)
for the comparison; the release's RTL is unchanged.

5 Not done
==========

- No trial passes the top's bound in all 16 sessions. Trial L, the flow of
  commit ``7194d39``, leaves 15 endpoints at x2.0: ``scan_in[48]`` into
  ``u_ahb_slave.addr_q[8]`` (-89.3 ps, +17.2 ps at x1.0), two ``head_q``
  into ``ret1_data`` outputs (-64.3 ps), eight request and read-data input
  ports' first registers (-52.1 ps), three ready paths (-13.2 ps) and one
  return-data select (-4.5 ps). Its setup at x1.0 is +17.2 ps, under the
  aim of +20 ps.
- The global route figures move by up to 100 ps between trials whose
  placement and routing scripts are the same, when the engine's views
  change (K against L), so they judge overflow and gross misses only.
- Trial L's sign-off run with ``--only slack,clocks,electrical``: slack
  passes (setup +17.6 ps, hold +12.3 ps), clocks fail on port skew at
  52.0 ps at SS and 56.5 ps at FF (limit 50 ps, aim 45 ps; cluster 2 and 3
  return-path registers), and electrical fails on slew at 15 pins, worst
  0.355 ns against 0.32 ns, where a repeater of the 60 um length rule
  (``max_length11636``) stands in the scan-enable tree of cluster 0's
  return path. The scan-enable tree should stay out of the length rule.
- Port skew was read on trials C and L only.
- SLVT share rose from 11.4% (C) to 19.7% (K) of the top's cells, under
  the limit of 25%.

The picture ``doc/img/wdc8_top_trial_l.png`` is trial L's final top,
drawn by ``flow/picture.tcl``, and ``runs/025_signoff_excerpts.txt`` holds
the excerpts of its sign-off run and its bound.
