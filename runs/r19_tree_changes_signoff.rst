.. ==================================================================
.. r19_tree_changes_signoff.rst   fifth complete make signoff run
.. ==================================================================

r19: fifth complete sign-off run, the clock tree changes of run r18
===================================================================

The first complete run with the tree changes judged in run r18: the
clock tree's cells kept out of the setup repairs, the ungated
registers' delay chain trimmed (``856b77d``, ``61cfb4c``) and the R3
gate copies on one clock arrival (``484e057``). The clone was made at
``fe9bb57``, and every stage script and document that ran is that
commit's. The build folder was seeded with r17's databases up to
detailed placement (the same scripts and RTL, every input's content
equal, kept by the flow's stage hashes). From the tree stage on, the
run was started once, with an empty home folder, as::

    make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9 SIGNOFF_ARGS=--record

and ran to the end without a stop. The trials of run r20 and two CI dry
runs ran beside it, at lowered priority; the global-route stage took
1.6 times r17's time.

The run does not have the ECO stage, the SLVT sequential views or the
register-on-trunk move of ``2e3fb68`` and ``cd9bb0c``.

1. Stages
=========

.. table:: Table 1. Stages of r19

   =================  ========================================================
   Stage              Result
   =================  ========================================================
   synthesis and      r17's (58,536 cells; 11,851 scan flops in eight
   placement          chains; 249 gate copies)
   clock tree         1,993 clock cells kept out of the setup repair; one
                      buffer trimmed off the register tree's chain
                      (ungated median 468.4 to 444.5 ps against the gated
                      446.5 ps); 14 buffers to put the R3 gate copies on
                      one arrival; state macros of banks 2 and 3 placed
                      at 485.3 and 484.6 ps against 442.5; setup repair
                      from -154.0 to -90.4 ps in 338 iterations, 1,344
                      swaps to faster flavours; 5,482 hold buffers; setup
                      -91.0 ps, hold +9.0 ps; 70,574 cells (3,160 s)
   global route       no overflow, 808,778 um; setup repair from -126.5 to
                      -99.6 ps (342 iterations), 1,327 hold buffers;
                      setup -99.7 ps, hold +1.6 ps; 71,963 cells, 6,809 of
                      them hold buffers (5,331 s)
   detailed route     14 threads, 1 h 41 min: 21,094 violations after the
                      first iteration, 2,218, 1,378, 46, 2, 1, 1, then none
                      after the eighth; 668,463 um of wire, 787,098 vias,
                      7,912 um on M7
   final              fillers (36 s); 71,963 standard cells
   =================  ========================================================

2. Project checks on the final database
=======================================

.. table:: Table 2. Project checks of r19

   ==========================  ===============================================
   Check                       Result
   ==========================  ===============================================
   reset, four-state           RESET_X PASS
   approved cells, SLVT share  PASS, SLVT 9.5% of 71,963 cells (r17: 11.6%)
   floorplan and scan targets  every target met
   scan shift (Icarus)         SCAN SHIFT PASS (routed netlist)
   views                       SDC views within tolerance of the mode SDCs at
                               six modes and corners; Liberty models within
                               tolerance at every corner (largest difference
                               1.51 ps at SS; r17 missed by 0.48 ps on
                               ``scan_out[2]``); hand-off check passed; each
                               faulty copy failed
   clock tree                  fails on skew and gate lead (table 3)
   ==========================  ===============================================

.. table:: Table 3. Clock check of r19 (r17 in brackets)

   ======  ================  ================  ================  ================
   Corner  Insertion         Skew              Gate lead         SRAM arrivals
   ======  ================  ================  ================  ================
   SS      418.0 (384.0) ps  118.6 (116.6) ps  110.8 (111.5) ps  9 of 9 (5 of 9)
   TT      311.7 (291.5) ps  87.2 (79.5) ps    82.4 (83.2) ps    9 of 9 (7 of 9)
   FF      252.6 (241.9) ps  68.6 (61.3) ps    66.6 (67.5) ps    9 of 9 (7 of 9)
   ======  ================  ================  ================  ================

The gate lead is still at the copy ``u_merge.u_cg_hist.u_icg_5``. The
SRAM clock arrivals all came within tolerance, though the tree stage
had placed the state macros of banks 2 and 3 about 42 ps past their
target with placement parasitics.

3. Sign-off
===========

``signoff run signoff/hfe.toml --record`` ran every check in both modes
at the SS, TT and FF corners in 45 minutes beside the r20 trials. The
verdict::

    SIGNOFF FAIL hfe (not signed off): 24 passed; failed: routing, drc;
    open: slack, clocks; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

with ``fe9bb57``'s open items (``hfe:slack``, ``hfe:clocks``). The
slack check missed setup at SS in ``func`` and hold at FF in both modes
(-0.56 ps on ``u_ctx_ctrl.cap_state[40]`` to ``d_state[40]``, -0.1 ps on
``u_ctx_ctrl.g_bank[3].u_bank.wr_addr[0]`` to its residue macro). The
clocks check met the port registers' spread (39.1 ps against 45.45) and
missed one clock pin's slew at TT in both modes: 68.0 ps against 60 at
``u_core_reset.u_sync.first_stage``, which the tree builder had left on
the trunk net ``clknet_3_5_0_clk_regs``, 68 um from its buffer (run r20
section 2). The routing check found two corner-spacing markers that the
detailed router's own check, clean after its eighth iteration, did not:
M2 between ``net13325`` and ``net13371`` at (87.255, 105.471) um and M3
between ``net17183`` and ``u_desc.r5_window[495]`` at (159.543, 151.065)
um; the DRC deck found the M2 one as M2.S.6, a rule that stock blocks
do not break. ``make signoff`` ended with ``failed: signoff
check-clock-tree``.

.. table:: Table 4. Figures of r19 from the sign-off report (r17 in brackets)

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup, SS, func                 -83.3 ps (-81.8), 225 failing endpoints
                                   (305), -5.74 ns (-6.55)
   setup, TT and FF, func          +130.9 and +208.7 ps (+124.5, +203.9)
   hold                            +12.9 ps at SS, +8.2 ps at TT, -0.56 ps
                                   at FF (+14.8, +7.1, -0.56)
   standard cells                  71,963 (71,949), 10,549.9 um2 (10,547.4)
   wire                            668,463 um (665,185), 787,098 vias
   power (workload, TT)            61.74 mW (61.70)
   static IR drop                  worst rail 1.72% (1.73%)
   clock-pin slew at TT            68.0 ps (70.8), limit 60
   port registers at SS            within 39.1 ps of the mean clock arrival
                                   (63.7), limit 45.45
   DRC                             one marker in the rules judged (none);
                                   33,900 markers in rules that stock blocks
                                   break too (33,642)
   LVS                             clean
   ==============================  ==========================================

4. Worst paths and classes
==========================

The worst setup path at SS in ``func`` runs from ``u_header.len_hot[5]``
(the header's pass state) to the enable of ``u_merge.u_cg_ctx.u_icg_3``,
an R3 context gate copy, as in r17. Failing endpoints by class, counted
from sign-off's endpoint table at SS in ``func`` (each endpoint once, at
its worst slack):

.. table:: Table 5. Misses of r19 by class (SS, func; r17 in brackets)

   =====================  ============  ====================
   Class                  Endpoints     Worst
   =====================  ============  ====================
   gate enables           16 (20)       -83.3 (-81.8) ps
   header ``len_hot``     80 (80)       -52.2 (-54.2) ps
   other header           45 (82)       -36.6 (-38.0) ps
   descriptor unit        40 (15)       -40.3 (-39.6) ps
   R4 registers           20 (6)        -28.2 (-7.5) ps
   ``lane_window``        3 (34)        -1.8 (-53.7) ps
   header window          2 (31)        -28.1 (-42.3) ps
   context control        0 (19)        -- (-35.1) ps
   others                 19 (18)       -32.0 (-43.4) ps
   total                  225 (305)     -5.74 (-6.55) ns
   =====================  ============  ====================

The tree changes took the R3 window classes (``lane_window``, the
header's window) and the context control class off the list, as trials
T to T3 of run r18 had shown after the tree; the descriptor unit and the
R4 registers gained misses, whose paths were not analysed. The R3 gate enables and the header's pass
loop (``len_hot``) are where they were.

5. Against r17
==============

The tree changes moved the misses from the R3 window and context
control classes to the descriptor unit and the R4 registers, with 80
fewer failing endpoints and 0.81 ns less in total, and the worst path
1.5 ps worse. The port registers' spread and the SRAM clock arrivals
are met again, and the Liberty model check passes. The clock-pin slew
miss stayed on the same synchronizer flop, whose cause is the tree
builder's trunk net, not the delay chain; hold at FF stayed at -0.56 ps
on a neighbouring bit of the same registers. Two routing markers are
new. Skew and gate lead did not move.

6. Not run or not checked
=========================

The stages through detailed placement were not rerun in this clone:
their databases are r17's, made by the same scripts from the same RTL.
The ECO stage is not in this commit's chain; it ran on r19's routed
database as trial E4 of run r20. The paths of the descriptor unit and
the R4 registers were not analysed. The DRC deck ran on the windows its
configuration asks for; the others were not checked.
