.. ==================================================================
.. r17_rtl_change4_signoff.rst   fourth complete make signoff run
.. ==================================================================

r17: fourth complete sign-off run, RTL change 4
===============================================

The first complete run with RTL change 4 (the header's entering-slot
select, ``da8a11b``) and with the tree stage's setup repair run without
its iteration cap and without the last-gasp phase (``a8cea46``). The
clone was made at ``a8cea46``, and every stage script and document that
ran is that commit's. The build folder was seeded with the databases of
trial H of run r16 up to detailed placement: trial H ran the same
synthesis and placement scripts on the same RTL (every input's content
equal, checked by the flow's own stage hashes, which kept those stages),
at four threads. From the tree stage on, the run was started once, with
an empty home folder, as::

    make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9 SIGNOFF_ARGS=--record

and ran to the end without a stop. The trials of run r18 ran beside it
at lowered priority, and the router's first two iterations took about
twice r15's time.

1. Stages
=========

.. table:: Table 1. Stages of r17

   =================  ========================================================
   Stage              Result
   =================  ========================================================
   synthesis          58,536 cells, 8,067.4 um2 (trial H's)
   scan and gates     11,851 scan flops in eight chains of up to 1,482,
                      chain 7 on ``ring_clk`` behind the lockup latch; 249
                      gate copies of at most 96 flops within 80 um
   placement          607 input and 276 output port buffers; setup +0.6 ps
                      with ideal clocks (r15: -83.0 ps, 89 endpoints);
                      starting utilization 0.4632 (trial H's)
   clock tree         nine SRAM clock buffers (the state macros of banks
                      2 and 3 at 485 ps against 442.5); setup repair from
                      -170.5 to -87.1 ps, 526 endpoints, in 445 iterations
                      of the main phase and a swap of 2,243 cells to
                      faster threshold voltages, no internal error; 5,746
                      hold buffers; 70,805 cells (3,576 s)
   global route       no overflow, 806,504 um; setup repair from -139.0 to
                      -92.3 ps (capped at 300 iterations as in r15, no
                      internal error); 1,088 hold buffers; setup -93.2 ps,
                      hold +5.1 ps; 71,949 cells, 6,834 of them hold
                      buffers (3,375 s)
   detailed route     14 threads, 2 h 47 min beside the r18 trials:
                      21,231 violations after the first iteration, 2,060,
                      1,273, 42, 5, 5, then none after the seventh; 665,185
                      um of wire, 783,617 vias, 6,459 um on M7
   final              fillers (34 s); 71,949 standard cells
   views              every view built; the SDC views and the hand-off
                      check passed, the Liberty models did not (section 2)
   =================  ========================================================

2. Project checks on the final database
=======================================

.. table:: Table 2. Project checks of r17

   ==========================  ===============================================
   Check                       Result
   ==========================  ===============================================
   reset, four-state           RESET_X PASS
   approved cells, SLVT share  PASS, SLVT 11.6% of 71,949 cells (r15: 8.9%)
   floorplan and scan targets  every target met: outline 1.1011, starting
                               utilization 0.4632, 891 signal pins on their
                               edges, no supply or signal shape on a
                               reserved M7 track, eight chains traced
   M7 patch fault              the copy with a patch moved onto a reserved
                               track fails, as it must
   scan shift (Icarus)         SCAN SHIFT PASS on all eight chains, 11,851
                               flops (routed netlist)
   views                       SDC views within tolerance of the mode SDCs at
                               six modes and corners; hand-off check passed;
                               Liberty models fail (below); each faulty copy
                               failed
   clock tree                  fails (table 3)
   ==========================  ===============================================

The Liberty model check compares each port arc of the models with the
flat block at the same corner. Every arc but one is within its 2.00 ps
tolerance; the setup arc of ``scan_out[2]`` differs by 2.40, 2.15 and
2.48 ps at SS, TT and FF (-54.2 against -56.6 ps at SS). In r15 the
largest difference was 1.29 ps. The cause was not looked into; the item
is ``views-model`` in ``signoff/pending``.

.. table:: Table 3. Clock check of r17 (r15 in brackets)

   ======  ================  ================  ================  ==========================================
   Corner  Insertion         Skew              Gate lead         SRAM arrivals beyond tolerance
   ======  ================  ================  ================  ==========================================
   SS      384.0 (359.3) ps  116.6 (91.7) ps   111.5 (114.3) ps  state macros of banks 2 and 3 +67.9 and
                                                                 +66.9 ps, residue macros of banks 0 and 3
                                                                 +33.1 and +31.8 ps (tolerance 25)
   TT      291.5 (270.4) ps  79.5 (66.5) ps    83.2 (84.5) ps    state macros of banks 2 and 3, +44.7 and
                                                                 +43.8 ps (tolerance 20)
   FF      241.9 (222.2) ps  61.3 (54.4) ps    67.5 (67.7) ps    state macros of banks 2 and 3, +30.5 and
                                                                 +29.6 ps (tolerance 16)
   ======  ================  ================  ================  ==========================================

The two state macros were already 43 ps past their target when the tree
stage placed their clock buffers (section 1). ``make signoff`` ended
with ``failed: views signoff check-clock-tree``.

3. Sign-off
===========

``signoff run signoff/hfe.toml --record`` ran every check in both modes
at the SS, TT and FF corners in 36 minutes. Its summary lines, in the
order printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  crossings    6 of 6 items passed, 464 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  electrical   13 of 13 items passed, 576 s
    PASS  parasitics   3 of 3 items passed, 579 s
    PASS  corners      11 of 11 items passed, 581 s
    OPEN  slack        33 of 36 items passed, 582 s
    PASS  gatesim      24 of 24 items passed, 620 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  macros       15 of 15 items passed, 745 s
    PASS  ir           2 of 2 items passed, 889 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1040 s
    PASS  routing      6 of 6 items passed, 1177 s
    PASS  rtl          7 of 7 items passed, 1178 s
    PASS  constrained  19 of 19 items passed, 2151 s
    FAIL  clocks       13 of 16 items passed, 2151 s
    PASS  exceptions   3 of 3 items passed, 2151 s
    PASS  sdc          21 of 21 items passed, 2152 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hfe (not signed off): 26 passed; failed: clocks; open:
    slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open-item list of ``a8cea46`` held only ``hfe:slack``, with r15's
figures. The slack check's three misses were setup at SS in ``func``
and hold at FF in both modes (-0.56 ps on ``u_ctx_ctrl.cap_state[2]`` to
``u_ctx_ctrl.d_state[2]``, one endpoint). The clocks check failed on the
port registers' spread at SS in ``func`` (63.7 ps against 45.45;
``core_rst_pre_n`` at 428.6 ps against a mean of 364.9; 18 of 2,041 port
registers over) and on one clock pin's slew at TT in both modes (70.8 ps
against 60 at ``u_core_reset.u_sync.first_stage``). Both passed in r15
(41.9 and 50.2 ps). ``signoff/pending`` now lists ``hfe:clocks`` with
these figures.

.. table:: Table 4. Figures of r17 from the sign-off report (r15 in brackets)

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup, SS, func                 -81.8 ps (-124.0), 305 of 25,082
                                   endpoints (556), -6.55 ns (-24.09)
   setup, TT and FF, func          +124.5 and +203.9 ps (+125.4, +202.1)
   hold                            +14.8 ps at SS, +7.1 ps at TT, -0.56 ps
                                   at FF (+25.3, +15.1, +4.0)
   standard cells                  71,949 in the final database (70,272),
                                   10,547.4 um2 (10,438.5)
   wire                            665,185 um (662,307); no router violation
   power (workload, TT)            61.70 mW (61.75)
   static IR drop                  VDD 1.18%, VSS 1.73% (1.18, 1.75)
   clock-pin slew at TT            70.8 ps (50.2), limit 60
   port registers at SS            within 63.7 ps of the mean clock arrival
                                   (41.9), limit 45.45
   DRC                             no marker in the 258 rules judged;
                                   33,642 markers in rules that stock blocks
                                   break too (34,199)
   LVS                             clean
   rtl                             7 of 7 items; 12 of 37,243 compare points
                                   rest on 20,000 random cycles
   ==============================  ==========================================

4. Worst paths and classes
==========================

The worst setup path at SS in ``func`` runs from ``u_header.len_hot[46]``
(the header's pass state) to the enable of ``u_merge.u_cg_ctx.u_icg_3``,
an R3 context gate copy. Failing endpoints by class, counted from
sign-off's endpoint table at SS in ``func``:

.. table:: Table 5. Misses of r17 by class (SS, func; r15 in brackets)

   =====================  ============  ====================
   Class                  Endpoints     Worst
   =====================  ============  ====================
   gate enables           20 (22)       -81.8 (-124.0) ps
   header ``len_hot``     80 (80)       -54.2 (-108.5) ps
   ``lane_window``        34 (198)      -53.7 (-79.9) ps
   header window          31 (72)       -42.3 (-80.8) ps
   other header           82 (107)      -38.0 (-77.0) ps
   descriptor unit        15 (51)       -39.6 (-39.9) ps
   context control        19            -35.1 ps
   SRAM pins              2 (3)         -29.7 (-36.5) ps
   R4, egress, others     22            -43.4 ps
   total                  305 (556)     -6.55 (-24.09) ns
   =====================  ============  ====================

5. Against r15
==============

RTL change 4 and the uncapped tree-stage repair took 42.2 ps off the
worst setup, 251 failing endpoints and 17.5 ns of their total, and each
class of the header's pass loop gained 26 to 54 ps. The R3 gate enables
remain the worst class. The run also lost three things that r15 met:
hold at FF by 0.56 ps on one endpoint, the port registers' spread and
one clock pin's slew, the last two on the reset synchronizer's flops;
the clock check's skew went from 91.7 to 116.6 ps at SS. Run r18 finds
two causes of r17's skew in the flow (the setup repair's swap of clock
buffers to SLVT, and the ungated registers' delay chain) and main
changes both after this run.

6. Not run or not checked
=========================

The stages through detailed placement were not rerun in this clone:
their databases are trial H's, made by the same scripts from the same
RTL at four threads (r15 ran them at twelve). The ECO stage was not
run. The DRC deck ran on the windows its configuration asks for; the
others were not checked.
