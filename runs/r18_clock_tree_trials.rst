.. ==================================================================
.. r18_clock_tree_trials.rst   clock tree trials after the tree stage
.. ==================================================================

r18: clock tree trials after the tree stage
===========================================

Trials beside run r17, judged after the tree stage against r17's own
tree-stage database. Each started from r17's placed database (the same
as trial H of run r16, RTL change 4) and ran main's tree stage of commit
``a8cea46`` with one change, at four threads, under the names of the
trial scripts kept outside the repository. The figures are the project's
own measure over placement parasitics at SS with propagated clocks
(``report_worst_slack``, ``report_tns`` and the failing-endpoint count
of OpenROAD, and clock arrivals from ``arrival_max_rise``), not
sign-off's.

1. What r17's tree stage showed
===============================

After r17's tree stage the failing endpoints were spread over every
class at about -80 ps (table 2), and the worst paths of the data classes
ran from ungated control registers into gated ones: from
``u_ctx_ctrl.r2_hit[1]`` (clock at 461.9 ps) to ``lane_window[32]`` and
``u_header.len_hot[11]`` (captured at about 351 to 355 ps with the early
derate), and from ``r4_new`` (469.4 ps) to ``u_desc.r5_ok[0]`` (358.5
ps), 100 to 111 ps apart. The clock arrivals of the registers, walked
up to the first clock gate or the root:

.. table:: Table 1. Clock arrival at SS, median over the registers of each group

   =============================  ==============  ================
   Group                          r17 tree, 4_1   r17 stage end
   =============================  ==============  ================
   ungated registers (1,194)      468.4 ps        468.6 ps
   gated registers (10,363)       446.5 ps        397 to 417 ps by
                                                  gate family
   =============================  ==============  ================

Two causes, both in the flow:

- The setup repair's swap of the most critical cells to the fastest
  threshold voltage took 31 cells of the gated clock tree to SLVT (the
  database after the tree builder has none; r15's final database has
  26), among them ``clkbuf_0_clk``, the gated tree's root buffer, and
  ``delaybuf_90_clk``. That brought the gated registers about 40 ps
  earlier and broke the tree's LVT-only rule (specification section
  10.5).
- The tree builder hangs the ungated registers' tree below a chain of
  eight single-load buffers (``delaybuf_91_clk`` to ``delaybuf_97_clk``
  and ``clkbuf_regs_0_clk``) to balance it against the gated subtrees.
  Right after the builder the ungated median was 434.1 ps against 443.2;
  once the SRAM clock buffers were hung on the tree and placed it was
  468.4 against 446.5 ps. Why the ungated tree gained 34 ps in that step
  was not found.

The R3 gates' copies themselves arrive over a 47 ps range (340.9 to
387.6 ps on r17's tree database), and r17's worst path at the end of
the stage (-87.4 ps) runs from a register below a late beat copy to the
enable of an early context copy.

2. Trials
=========

- T: the clock tree's cells (every clock gate copy and every buffer
  driving a clock net, 1,980 cells) marked do-not-touch for the tree
  stage's setup repair only.
- T2: T, and the register tree's delay chain trimmed after the SRAM
  clock step, one buffer at a time while the ungated median stays above
  the gated median by more than half the next buffer's delay (one buffer
  removed: 444.5 against 446.5 ps).
- T3: T2's tree database, with the R3 gate copies (beat, context,
  control, class and pass state, 16 copies) put on the latest clock
  arrival among them by LVT buffers on the clock pins of the earlier
  ones, one at a time (14 buffers; arrivals 374.0 to 394.9 ps against
  340.9 to 387.6), then T2's repair.
- M4: trial M of run r16 (copies of the R3 gates and the pass state in
  clusters of 16 within 30 um at stitching, the buffer below each copy
  moved above it) on RTL change 4, with main's repair.
- T4: M4's placement with T3's changes; stopped before its repair ended
  to give the cores to r17's router.

.. table:: Table 2. Setup after the tree stage (SS, placement parasitics)

   ==================  ============  ============  ============  ============  ============
   Class               r17           T             T2            M4            T3
   ==================  ============  ============  ============  ============  ============
   before repair       -170.5 ps,    as r17        -154.0 ps,    -150.1 ps,    -153.9 ps,
                       684                         667           702           474
   gate enables        -87.4 (38)    -94.8 (33)    -95.1 (26)    -87.2 (75)    -91.0 (23)
   ``lane_window``     -83.9 (148)   -40.6 (106)   -31.2 (63)    -86.9 (190)   -9.8 (20)
   header other        -82.5 (96)    -40.9 (47)    -33.1 (58)    -88.0 (105)   -31.0 (39)
   header len_hot      -80.7 (80)    -48.7 (80)    -54.5 (80)    -64.9 (80)    -49.2 (79)
   header window       -79.2 (51)    -37.5 (21)    -24.4 (30)    -80.5 (61)    -24.1 (14)
   descriptor unit     -79.8 (32)    -40.5 (45)    -25.7 (43)    -91.0 (37)    -27.5 (49)
   egress              -41.9 (58)    -14.5 (10)    none          -39.0 (13)    none
   others              -67.1 (45)    -39.1 (32)    -45.8 (53)    -74.8 (61)    -28.4 (69)
   worst               -87.4 ps      -94.8 ps      -95.1 ps      -91.0 ps      -91.0 ps
   failing             548           374           353           622           293
   total               -16.7 ns      -7.7 ns       -7.0 ns       -22.5 ns      -5.7 ns
   SLVT clock cells    31            0             0             78            0
   hold buffers        5,746         5,660         5,494         5,098         5,482
   ==================  ============  ============  ============  ============  ============

"Others" adds the context control, R4, SRAM pin, merge and unnamed
classes. Endpoint counts are in brackets.

T shows the first cause: with the tree left alone the data classes gain
about 40 ps and the failing endpoints fall by a third, while the R3
gate enables lose 7 ps (the SLVT root buffer had sped up the launch side
of those paths more than their capture side). T2 adds the chain trim:
the window, descriptor and other header classes gain another 8 to 15
ps, ``len_hot`` loses 6 ps and the context control 12 ps, and hold needs
166 fewer buffers. After T2 the R3 gate enables are the
only class beyond -55 ps; their worst path (``lane_window[222]`` to the
enable of ``u_merge.u_cg_ctx.u_icg_3``) has the launch clock at 470.6
ps and the gate's clock pin at 306.6 ps with the early derate: 83 ps of
gate lead, 41 ps between the two copies' clock pins and about 40 ps of
derate on the capture side, with the gate's 50 ps setup. M4 cut the
gate lead to 49 to 54 ps but did not move the gate class, and its
other classes were worse; it is dropped again.

T3's balance, measured on its tree database before the repair against
T2's (same measure): the worst R3 context copy's enable -135.3 to
-125.0 ps, the beat copies -125.5 to -96.4 ps, the class and control
copies, which were the latest and now launch against later flops,
-73.0 to -83.2 and -57.8 to -81.1 ps; the R3 window and header
registers, now clocked later, gained 16 to 24 ps; failing endpoints 672
to 479 and the total -19.4 to -12.0 ns. After the stage's repair (table
2) T3 is 4.1 ps better than T2 with 60 fewer failing endpoints; the
worst is still the enable of ``u_merge.u_cg_ctx.u_icg_3``, the copy
that stayed 13.6 ps short of the common arrival, and the R4 registers,
which the later R3 registers now launch into, went from 7 to 27
failing endpoints (-20.4 to -28.4 ps).

3. Decision
===========

Main takes T and T2 (commit ``856b77d``): the tree's cells are kept out
of the setup repair after the tree and after global routing, and the
register tree's chain is trimmed after the SRAM clock step. Main takes T3 as well
(commit ``484e057``): the R3 gate copies and the pass state's copies
are put on one clock arrival before the repair. M4 and T4 are not
taken. None of these changes has been through a complete run yet.

Trial T was also taken on through a global-route stage with the clock
cells kept out of the repair and the setup repair's iteration cap and
last gasp removed (the change first made with ``856b77d``). From -126.0
ps and 742 failing endpoints the main phase was still running at
iteration 550 (-99.6 ps by the repair's own count) when it was stopped
after two hours at the lowest priority beside r17's router; r17's
capped repair at the same stage had ended at iteration 362. The
global-route stage therefore keeps its cap of 300 iterations (commit
``61cfb4c``) and keeps the clock cells out of the repair.

4. Not run or not checked
=========================

No trial was routed in detail; hold was checked at SS and FF by the stage's own repair only. The
figures are placement estimates, not sign-off's. The 34 ps that the
ungated tree gains in the SRAM clock step were not explained.
