..
   ============================================================
   014_port_skew_trace.rst  Port skew of the top, runs 009 to 011
   ============================================================

==============================================
Run 014: Port Skew of the Top, Runs 009 to 011
==============================================

1 Runs
======

Sign-off's port skew on the top is the largest distance of a port
register's clock arrival from the mean arrival of all 1,028 port registers
of clk, at each corner, against 50 ps. Run 011 read 43.5 ps, where run 009
had recorded 26.9 ps. Four top layouts were judged with ``signoff run
signoff/wdc_top.toml --only clocks`` (the fix also with ``slack`` and
``electrical``), each in a folder of its own, on 2 to 4 threads of CPUs 4
to 7.

=========  ===========  ===============================================
Layout     Commit       Build
=========  ===========  ===============================================
Run 009b   ``a6ebaa3``  ``make engine-routed top-routed``, fresh clone
Run 009d   ``03a56f7``  ``make engine-routed top-routed``, fresh clone
Run 011    ``5539482``  the repository's own build, read in place
Fix        014 patch    ``make engine-routed top-routed``, fresh clone
=========  ===========  ===============================================

The flow and constraints of ``5539482`` are those of ``e3d6de4``, and the
engine's routed DEF and views are byte for byte the same in all four
builds. The fix was built on 2 and on 4 threads, with the same final DEF
byte for byte. The clock arrival at every port register and the buffers of
its clock branch were listed from the layout tool's own timing, on each
layout's extracted SPEF at SS, with scratch scripts in the build folder.
These are late arrivals with the SDC's derates, and read 5 to 6% above
sign-off's.

The fix is the change in ``runs/014_gated_leaf_balance.patch``, applied to
``5539482`` (``git apply``). It is kept out of the flow, since the flow
must rebuild the signed-off 1.0 top as it is, and is meant for the next
full top build.

2 Registers That Set the Skew
=============================

The sign-off lines of the worst port register at SS are these.

::

  009b  port_skew/func/SS/clk: 0.0367 ns (at most 0.05),
        g_cluster[0].u_return_path.head_q[94]$_SDFF_PP0_/CLK at 0.413, mean 0.4497
  009d  port_skew/func/SS/clk: 0.036638 ns (at most 0.05),
        g_cluster[3].u_return_path.head_q[64]$_SDFF_PP0_/CLK at 0.4197, mean 0.4564
  011   port_skew/func/SS/clk: 0.043521 ns (at most 0.05),
        g_cluster[2].u_return_path.head_q[129]$_SDFF_PP0_/CLK at 0.4978, mean 0.4543

The 26.9 ps of run 009 was not reproduced. Built again from ``a6ebaa3``,
the layout of run 009b reads 36.7 ps, and the last layout of run 009
(009d), which that run did not judge by sign-off, reads 36.6 ps. In every
layout the extreme registers are head registers of the return paths, which
sit behind the four return-path clock gates. The table gives each
branch's arrivals at SS in the layout tool, as a distance from the mean of
the port registers (473.9, 482.8, 485.5 and 482.4 ps).

===================  =====  ===============  ===============  ===============  ===============
Branch               Regs   Run 009b (ps)    Run 009d (ps)    Run 011 (ps)     Fix (ps)
===================  =====  ===============  ===============  ===============  ===============
Tap 0                123    -5.8 to -0.7     +0.2 to +6.5     -4.7 to +1.5     -2.9 to +3.2
Tap 1                374    +7.1 to +21.4    +2.5 to +20.1    -6.8 to +10.1    -2.6 to +14.1
Tap 2                13     +3.2 to +5.1     -5.3 to -1.6     -9.9 to -6.1     -7.0 to -3.3
Return path 0 gate   130    -25.8 to -22.8   +8.3 to +11.2    -7.9 to -1.9     -6.5 to +1.2
Return path 1 gate   130    +9.3 to +17.3    -1.4 to +6.2     -37.5 to -0.6    -4.8 to +12.3
Return path 2 gate   130    +3.9 to +10.1    -1.5 to +3.0     +16.9 to +43.7   -26.2 to -4.8
Return path 3 gate   130    -33.5 to -29.5   -44.5 to -40.3   -2.9 to +36.1    -7.4 to +3.6
===================  =====  ===============  ===============  ===============  ===============

3 Cause
=======

Two faults add up. The first is in the balance on the global routes,
which gives each clock-gate feeder delay buffers until the gate's
registers are clocked, on average, with their column's registers. A
buffer turned back only for a gap of 1.5 nominal steps (30 ps), but one
delay buffer moves a gated tree by 31 to 35 ps there, so a whole gated
tree could stop up to 30 ps off. In 009b the feeders of return paths 0 and
3 stopped 25 and 22 ps early on the global routes. In 009d the balance
moved return path 3's feeder up to the spine buffer's output, 27 ps early,
and left it there. Its whole gated tree, built by the tree builder, came
41.6 ps early, within 4 ps of itself.

::

   31.9   36.7 ^ clock_trunk_root/Y (BUFx16f_ASAP7_75t_R)
   80.5  117.1 ^ clock_trunk_spine/Y (BUFx16f_ASAP7_75t_R)
  100.4  217.5 ^ clock_gate_feeder_0/Y (BUFx12_ASAP7_75t_R)
   46.8  264.3 ^ g_cluster[3].u_return_path.u_head_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   38.7  303.1 ^ clkbuf_0__10971_/Y (BUFx16f_ASAP7_75t_R)
   45.1  348.2 ^ clkbuf_1_0_0__10971_/Y (BUFx16f_ASAP7_75t_R)
   49.5  397.7 ^ clkbuf_2_0__f__10971_/Y (BUFx16f_ASAP7_75t_R)
   42.0  439.7 ^ clkbuf_leaf_2__10971_/Y (BUFx8_ASAP7_75t_R)
    0.2  440.0 ^ g_cluster[3].u_return_path.head_q[64]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)

The second came with run 010's two-level gated trees. Each root buffer
stands beside its gate, and the head registers of a return path lie both
in the spine and in the north strip, about 110 um apart. The root's net
reaches the far leaves late and with a slow edge, so the registers of
three of the four gates spread by 27 to 39 ps. The feeders again stopped
inside the 1.5-step band, with return path 2's tree 26 ps late and return
path 1's 21 ps early. The latest register, at the far end of return path
2's root net, is clocked as follows from its feeder on.

::

   41.5  307.1 ^ clock_gate_feeder_1/Y (BUFx12_ASAP7_75t_R)
   85.7  392.8 ^ g_cluster[2].u_return_path.u_head_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   48.5  441.3 ^ clock_gate_root_1/Y (BUFx16f_ASAP7_75t_R)
   85.6  526.9 ^ clock_gate_leaf_1_1/Y (BUFx12_ASAP7_75t_R)
    2.3  529.3 ^ g_cluster[2].u_return_path.head_q[129]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)

4 Fix
=====

The balance on the global routes (``flow/global_route.tcl``) now takes
three steps for the gated trees. The tree stage is unchanged, since its
estimated wires misjudged long clock legs before (run 009, section 5) and
the gated trees' root nets are as long.

- A balanced buffer turns back only where its gap is more than half of
  what its last step moved it, as measured. The feeders then stop at the
  nearer side of their target.
- Each leaf of a gated tree is balanced too, with delay buffers in front
  of it, against the latest leaf of its tree that has none. The feeder
  still sets the tree's mean.
- Each gated leaf then takes, of the sizes in ``clock_trim_buffers``
  (BUFx4 to BUFx16f), the one that clocks its registers nearest the
  column's registers. A size moves a leaf by about -13 to +14 ps.

The fix build added 20 delay buffers in front of gated leaves and resized
40 of the 41 leaves. Since the padded trees are later, the feeders of
return paths 2 and 3 clock their gates 55 and 35 ps earlier than in run
011, and the layout tool's setup slack at those gates' enables fell from
79 and 108 ps to 39 and 69 ps.

An ECO on the routed release 1.1 top can't do the same, since its frozen
clock tree keeps the feeders. Sizing only the gated leaves, chosen on run
011's extracted SPEF, moved the layout tool's figure at SS from 43.7 to
36.5 ps, bounded by ``g_cluster[2].u_return_path.head_q[129]``, which
stays 36.5 ps late with its leaf at BUFx12f. This is an estimate on
unchanged parasitics, and it was not built.

5 Result
========

The figures below are sign-off's, from the runs of section 1.

==============================  ==========  ==========  ==========  ==========
Figure                          Run 009b    Run 009d    Run 011     Fix
==============================  ==========  ==========  ==========  ==========
Port skew of clk, SS            36.7 ps     36.6 ps     43.5 ps     21.1 ps
Port skew of clk, TT            32.0 ps     16.5 ps     43.3 ps     20.7 ps
Port skew of clk, FF            28.3 ps     19.0 ps     41.7 ps     25.6 ps
Clock skew                      74.5 ps     81.2 ps     83.9 ps     80.8 ps
Clock slew at registers, TT     24.5 ps     24.8 ps     24.7 ps     37.7 ps
Setup, worst mode at SS         not run     not run     +23.5 ps    +5.1 ps
Hold, worst mode at FF          not run     not run     +10.7 ps    +9.5 ps
==============================  ==========  ==========  ==========  ==========

::

  PASS  electrical   25 of 25 items passed, 644 s
  PASS  slack        87 of 87 items passed, 646 s
  PASS  clocks       44 of 44 items passed, 1860 s
        port_skew/func/FF/clk: 0.025645 ns (at most 0.05),
        g_cluster[3].u_return_path.head_q[44]$_SDFF_PP0_/CLK at 0.279, mean 0.2534

The skew is now worst at FF. There the undelayed far leaves of return path
3 read +14 to +18 ps in the layout tool, because delay cells speed up at
FF and wires do not, and the balance reads the later of its two corners,
the slow one.

The fix build lost 18 ps of setup, on ``ret1_ready`` to
``g_cluster[1].u_return_path.write_pointer_q[2]``, whose clock is an
ungated leaf of tap 1. The port buffer of ``ret1_ready``, which hold
repair had made a delay cell in run 011 too, is an HB2xp67 here in place
of an HB1xp67. With HB1xp67 put back, the layout tool reads +23.3 ps of
setup on this layout and +29.6 ps of hold at FF into
``g_cluster[1].u_return_path.store_count_q[1]``, above the ECO stage's
hold margin of 22 ps. Why the stage padded it further was not traced, and
the layout was left as the repair made it. The clock slew at the
registers rose to 37.7 ps at TT with the smaller leaf buffers.

6 Not Run
=========

No whole sign-off run was made on the fix, so the function, logic,
layout, deck and project checks were not run on it, nor the own checks.
Runs 009b, 009d and 011 were judged by ``clocks`` alone. Why run 009
recorded 26.9 ps for run 009b, where its commit now gives 36.7 ps, was not
found. The ECO figure of section 4 is an estimate and was not built.
