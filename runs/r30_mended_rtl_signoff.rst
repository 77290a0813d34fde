.. ==================================================================
.. r30_mended_rtl_signoff.rst   the mended RTL laid out from synthesis
.. ==================================================================

r30: header stage mend, drain pick and early models, from synthesis to sign-off
===============================================================================

Run r30 lays out the RTL of commit ``0476fb6`` from synthesis and runs
``make signoff`` on it under the same limits as r25. That RTL holds the
header stage mend of ``8a93431`` (run record r28) and the drain pick
repair of ``75cc201`` and ``0476fb6`` (run record r29), and the views
hold an early Liberty model at each corner beside the late one
(``d80bcd6``). Run r29, the drain pick carried into r28's layout by a
functional ECO, ended in detailed routing (run record r29, section 3),
so r30 is the layout of record of this RTL.

The run started in a clone of ``0476fb6`` with an empty build folder and
an empty home folder::

    make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9 SIGNOFF_ARGS=--record

It stopped with the session during its timing ECO stage, and was started
again with the same command in the same clone; the stages through
detailed routing were kept by their hashes, and the timing ECO ran again
from the routed database. Main's flow differs from ``0476fb6`` only in
that the functional ECO stage is no longer part of ``flow/pnr.mk``; every
stage script that r30 ran is unchanged, so its stage hashes hold.

1. Synthesis and placement
==========================

.. table:: Table 1. Synthesis and placement of r30 against r28

   ============================  ==============  ==============
   Figure                        r28             r30
   ============================  ==============  ==============
   synthesized cells             59,260          58,675
   starting utilization          46.48%          46.36%
   worst setup after placement   +0.4 ps         +0.4 ps
   wire length (HPWL, legal)     566,951 um      565,826 um
   global placement              --              852 s
   detailed placement stage      --              792 s
   ============================  ==============  ==============

2. Tree and global-route stages
===============================

The tree stage took 5,113 s at twelve threads::

    Register tree root: clkbuf_0_clk_regs at 262.3 ps (chain from the port), driven now from clknet_2_0_0_clk (driver output 239.1 ps, 69.6 um away)
    Register tree root: 7 chain buffers removed; ungated median 426.1 -> 424.5 ps, gated median 436.0 -> 435.7 ps, R3 copies' registers 456.3 ps
    Cells after cts: 70045, hold buffers 4786
    worst slack max -84.4
    worst slack min 8.7

Its setup repair went from -130.0 ps (400 failing endpoints) to
-84.0 ps (273). Here the register tree's new root moved the ungated
registers' median by 1.6 ps, as in r25, where r28's placement moved it
by 64.6 ps; the tree added 4,786 hold buffers (r28: 5,955).

The global-route stage took 5,101 s and ended without overflow. Its
setup repair went from -117.8 ps (708 failing endpoints) to -101.0 ps
(572) within the cap of 301 iterations, and hold repair added 894
buffers. The stage wrote 71,013 cells (5,680 hold buffers), at -119.1 ps
of setup and +4.5 ps of hold in its own report. The worst paths run
from the header's pass state to the R3 gate enables of
``u_merge.u_cg_ctx`` and to ``r4_next_base``.

3. Detailed routing and timing ECO
==================================

Detailed routing took 7,186 s at fourteen threads and ended with no
marker in its eighth iteration (run record r29, table 4), with
669,630 um of wire and 784,202 vias; the router's antenna check found
no violation.

The timing ECO stage, which swaps threshold flavours alone on the
extracted wires, took 1,325 s:

.. table:: Table 2. Timing ECO on r30's routed database (SS, func)

   =====================================  ======================================
   Step                                   setup
   =====================================  ======================================
   before                                 -102.9 ps, -13.46 ns, 345 endpoints
   registers and gate copies to SLVT      -82.8 ps, -8.67 ns, 268 endpoints
   swap repair                            -80.3 ps, -6.56 ns, 197 endpoints
   =====================================  ======================================

It made 464 swaps; every one of the 71,668 routed nets kept its wires,
and the stage's hold stayed at +1.72 ps. Its worst endpoints are the
enables of the three R3 copies of ``u_merge.u_cg_ctx`` (-80.3 to
-77.4 ps), ``u_header.len_hot`` (to -66.9 ps) and ``r4_next_base``
(to -62.6 ps): the header's re-pass loop, as in r25, where the same
loop missed by 25.1 ps before the header stage mend. The final stage
(30 s) and the GDS followed.

4. Views and project checks
===========================

``make signoff`` wrote the views from the final database and ran the
view checks, the project's own checks and ``signoff run
signoff/hfe.toml --record``. The view checks ran on r30's final
database and its extraction (``build/views/hfe.spef``):

.. table:: Table 3. View and project checks of r30

   ==========================  ===============================================
   Check                       Result
   ==========================  ===============================================
   standalone SDC views        PASS in both modes at SS, TT and FF: worst
                               setup and hold and every port's slack within
                               0.90 ps of the mode constraints (tolerance
                               2 ps); the view with one budget moved fails
                               (19.67 ps)
   Liberty models              PASS at every corner: the late model's setup
                               and the early model's hold at each of 891
                               port items within 0.76 ps (SS), 0.75 ps (TT)
                               and 0.75 ps (FF) of the flat block, output
                               hold included; the model with one setup arc
                               30 ps larger fails (30.00 ps), and the early
                               model with one clock-to-output arc 30 ps
                               larger fails on that port's hold (29.60 ps)
   hand-off check              approved cells only, no block shape on any of
                               the 1,002 reserved M7 tracks (database and
                               abstract); each faulty copy fails
   reset, four-state           RESET_X PASS
   approved cells, SLVT share  PASS, SLVT 9.2% of 71,013 cells
   floorplan and scan targets  every target met, no south pin in front of a
                               macro or a channel; the faulty M7 patch copy
                               fails; SCAN SHIFT PASS on all eight chains of
                               the routed netlist (1,477 to 1,482 flops)
   clock tree                  fails on skew, gate lead and SRAM arrivals
                               (table 6)
   ==========================  ===============================================

The model check leaves the clock and reset ports out of the comparison,
since their arcs are the tree's latency or set by ``set_max_delay``
alone (integration notes section 11).

5. Sign-off of r30
==================

``signoff run signoff/hfe.toml --record`` ran every check in both modes
at SS, TT and FF. The verdict::

    SIGNOFF FAIL hfe (not signed off): 25 passed; failed: clocks; open: slack;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which has no locked
limits beside it. ``make signoff`` ended with ``failed: signoff
check-clock-tree``.

.. table:: Table 4. Figures of r30 from the sign-off report (r25 in brackets)

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup, SS, func                 -80.3 ps (-25.1), 199 failing endpoints
                                   (24) of 25,085, -6.56 ns (-0.26)
   setup, TT and FF, func          +137.0 and +216.7 ps (+143.8, +214.3)
   setup, shift                    +224.6 ps at SS (met at every corner)
   hold                            +10.5 ps at SS, +5.6 ps at TT, +1.72 ps
                                   at FF, both modes (+8.8, +3.3, +1.74)
   clock-pin slew at TT            112.6 ps at
                                   ``u_ctx_ctrl.buf_residue[83]`` (31.0),
                                   limit 60: FAIL, three pins over
   standard cells                  71,013 (71,606), 10,517 um2 (10,520)
   wire                            669,630 um (665,270), 784,202 vias
   power (workload, TT)            62.06 mW (61.68)
   static IR drop                  VDD 1.18%, VSS 1.60% (1.20%, 1.59%)
   bench                           16 of 16 items;
                                   ``bench_min_beat_rate_pct`` 50.88
   routing, DRC, LVS               no router marker; no deck marker in the
                                   rules judged (34,279 in the 15 rules that
                                   stock blocks break too); LVS clean
   equivalence, RTL against        PASS; the RTL comparison rests on random
   layout                          cycles for 12 of 37,243 compare points
                                   (``u_aligner.r1_local``)
   ==============================  ==========================================

The clocks check failed on clock-pin slew at TT: three pins over 60 ps,
the worst ``u_ctx_ctrl.buf_residue[83]/CLK`` at 112.6 ps. Timed in
OpenROAD on sign-off's TT extraction, nine clock input pins exceed
50 ps, all near the residue macros on the north edge: the clock pins of
two entry clock gates (``u_ctx_ctrl.g_entry[1].u_cg_entry.u_icg_15``
and ``g_entry[3]...u_icg_16``, 90.4 and 92.6 ps) at the far end of the
leaf net ``clknet_leaf_31_clk``; five residue buffer registers (52.2 to
112.6 ps), each the single far load of a leaf buffer behind an entry
gate (``buf_residue[83]`` 134 um of Manhattan distance from its
BUFx12, 16.2 fF of wire); and the clock pins of two residue macros
(63.2 and 71.6 ps) at the end of their own clock buffers' wires. The
tree builder placed those leaf buffers near the rest of their clusters,
and the routed wires' resistance gives the slew; r25's placement had no
such sink. r30 carries no repair of it; run r31 tried one (run record r31).

.. table:: Table 5. Misses of r30 by class (SS, func; from sign-off's endpoint table, each endpoint once)

   ========================  ============  ============  ==============
   Class                     Endpoints     Worst         In all
   ========================  ============  ============  ==============
   R3 gate enables           14            -80.3 ps      -0.73 ns
   header ``len_hot``        79            -66.9 ps      -3.51 ns
   other header registers    46            -56.1 ps      -0.94 ns
   R4 registers              47            -62.6 ps      -1.30 ns
   other gate enables        2             -1.5 ps       -0.00 ns
   others                    11            -26.4 ps      -0.08 ns
   total                     199           -80.3 ps      -6.56 ns
   ========================  ============  ============  ==============

183 of the 199 failing endpoints are reached from the header's pass
state (``u_header.len_hot``); the R3 gate enables are those of
``u_merge.u_cg_ctx``, ``u_cg_beat`` and ``u_cg_ctl`` and
``u_header.u_cg_class``, and the two other gate enables are egress
slot gates from ``m_rec_ready``. Against r25 the same loop misses on
more endpoints and by more: r28's layout of the header stage mend alone
stood at -83.9 ps after global routing against r25's -64.5 ps, and r30
at -119.1 ps. The mend keeps the type byte as a window index like the
first length byte (run record r28, table 1), which lengthens the pass
loop's select; this record does not separate that cost from the
placement's.

6. Clock tree check of r30
==========================

.. table:: Table 6. Clock check of r30 (r25 in brackets)

   ======  ================  ================  ================  ================
   Corner  Insertion         Skew              Gate lead         SRAM arrivals
   ======  ================  ================  ================  ================
   SS      401.7 (414.9) ps  114.4 (103.2) ps  166.4 (110.8) ps  7 of 9 (8 of 9)
   TT      302.0 (309.8) ps  104.1 (71.7) ps   137.6 (82.5) ps   8 of 9 (9 of 9)
   FF      246.5 (250.6) ps  98.2 (55.7) ps    120.8 (66.6) ps   7 of 9 (9 of 9)
   ======  ================  ================  ================  ================

Insertion delay is met at every corner. The gate lead is now at
``u_ctx_ctrl.g_entry[3].u_cg_entry.u_icg_16``, the gate whose clock pin
and far register have the slew misses above, and the skew's late end
(466.1 ps at SS) is that register. The third residue macro's clock comes
31 to 33 ps before its target at every corner, the fourth state macro's
26.5 ps after it at SS, and the second residue macro's 19.8 ps before it
at FF (tolerances of ``scripts/check_clock_tree.tcl``: 25, 20 and
16 ps at SS, TT and FF).
The faulty copy of the check fails.
