.. ==================================================================
.. r13_closure_pass.rst   second complete make signoff run
.. ==================================================================

r13: second complete sign-off run
=================================

The second run of ``make signoff`` from a clean clone, on the RTL of the
second change after the freeze (commits ``2b7fc90`` to ``f19b20c``) and
a flow that buffers every port and repairs setup and hold after the clock
tree (``38fd864``). The clone was made at ``f19b20c``. Before its clock
tree stage it was brought to ``ec2d7db``, which only adds ``-verbose`` to
the two repairs of that stage, and before sign-off to ``31c144e``, which
changes only documents and the open-item list. Every stage script that
ran is that of ``ec2d7db``. The run was started as::

    make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9 SIGNOFF_ARGS=--record

It was started three times in the same clone, and each start reused the
stages whose inputs were unchanged. The first start (``DRT_END_ITER=5``)
and the second (``DRT_END_ITER=1``) were stopped by hand, in global
routing and in the router's first iteration, to change the router's
iteration cap as its pace became known. The third ran to the end.

1. Stages
=========

.. table:: Table 1. Stages of r13

   =================  ========================================================
   Stage              Result
   =================  ========================================================
   synthesis          58,186 cells, 8,023.6 um2 (r12: 56,937, 7,866.8)
   scan               11,851 scan flops in eight chains of 1,477 to 1,482,
                      chain 7 on ``ring_clk`` behind the lockup latch
   placement          607 input and 276 output port buffers; 46.21%
                      starting utilization, 50.1% after repair; setup
                      -24.6 ps with ideal clocks (r12: -92.9 ps)
   clock tree         267 clock gate copies, nine SRAM clock buffers; setup
                      repair from -256.6 to -110.2 ps (632 cells to a faster
                      threshold flavour, 84 sized up); hold repair of 5,686
                      endpoints; after the stage setup -112.1 ps, total
                      -24.7 ns, hold -15.2 ps (2,196 s)
   global route       no overflow, 763,273 um; 25 slew buffers; hold repair
                      of 963 endpoints with 1,233 buffers; setup -143.5 ps,
                      total -44.2 ns, hold -1.0 ps (1,373 s)
   detailed route     14 threads, 1 h 50 min: 19,808 violations after the
                      first iteration, 2,163, 1,233, 23, then none after the
                      fifth; no antenna violation; 621,839 um of wire,
                      777,315 vias, 6,849 um on M7
   final              443,670 fillers (45 s)
   GDS and views      as in r12; ``check_abstract.tcl`` passed and failed
                      its three faulty copies
   =================  ========================================================

The hold repair after the tree stalled for about ten minutes at
-5.16 ns in all while it worked through scan inputs of the type map
whose clock gate copies put their clocks up to 63 ps apart, then ended
at -15.2 ps. Its progress table counted more than 8,300 buffers before
its count started again; its closing line reports 313. The final
database has 74,771 standard cells against 63,647 in r12, with the port
buffers, the repairs and the clock tree.

The router's markers after each iteration:

::

    [INFO DRT-0199]   Number of violations = 19808.
    [INFO DRT-0199]   Number of violations = 2163.
    [INFO DRT-0199]   Number of violations = 1233.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.

2. Project checks on the final database
=======================================

.. table:: Table 2. Project checks of r13

   ==========================  ===============================================
   Check                       Result
   ==========================  ===============================================
   reset, four-state           RESET_X PASS
   approved cells, SLVT share  PASS, SLVT 7.1% of 74,771 cells
   floorplan and scan targets  every target met: outline 1.1011, starting
                               utilization 0.4621, 891 signal pins on their
                               edges, 4 M7 patches, none on a reserved track,
                               1,002 tracks free, eight chains traced
   M7 patch fault              the copy with a patch moved onto a reserved
                               track fails, as it must
   scan shift (Icarus)         SCAN SHIFT PASS on all eight chains, 11,851
                               flops (routed netlist)
   ==========================  ===============================================

3. Sign-off
===========

``signoff run signoff/hfe.toml --record`` ran every check in both modes
at the SS, TT and FF corners on the final database, its GDS and its
netlist, in 40 minutes. Its summary lines, in the order printed:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 80 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 89 s
    PASS  structure    7 of 7 items passed, 115 s
    PASS  placement    4 of 4 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  crossings    6 of 6 items passed, 218 s
    PASS  mutants      2 of 2 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  macros       15 of 15 items passed, 542 s
    PASS  lvs          7 of 7 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 639 s
    PASS  electrical   13 of 13 items passed, 771 s
    PASS  parasitics   3 of 3 items passed, 776 s
    OPEN  slack        35 of 36 items passed, 783 s
    PASS  corners      11 of 11 items passed, 783 s
    PASS  power        4 of 4 items passed, 797 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  routing      6 of 6 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 1357 s
    PASS  rtl          7 of 7 items passed, 1424 s
    PASS  constrained  19 of 19 items passed, 2384 s
    PASS  exceptions   3 of 3 items passed, 2384 s
    PASS  clocks       16 of 16 items passed, 2384 s
    PASS  sdc          21 of 21 items passed, 2386 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hfe (not signed off): 27 passed; open: slack; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The open-item list held only ``hfe:slack`` when the run reached sign-off:
the rows of rtl, routing, DRC, LVS and electrical had been taken out
ahead of it, and each of those checks passed. ``make signoff`` ended with
every check run. ``runs/signoff.csv`` holds this run's figures.

.. table:: Table 3. Figures of r13 from the sign-off report

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   standard cells                  74,771 in the final database, 10,757.9
                                   um2 (r12: 63,647, 9,903.1)
   wire                            621,840 um, 777,315 vias, 6,849 um on M7;
                                   no router violation
   power (workload, TT)            61.6 mW: internal 48.8, switching 11.6,
                                   leakage 1.3; clock 10.8, macros 27.9
   static IR drop                  VDD 1.19%, VSS 1.77% (limit 2.5%)
   clock                           latency 347 ps at SS, skew 89 ps,
                                   clock-pin slew 37.1 ps at TT (limit 60),
                                   port registers within 44.5 ps of the mean
                                   at SS (limit 45.45)
   DRC                             no marker in the 258 rules judged, in 88
                                   of the die's 440 windows; 33,759 markers
                                   in 15 rules that stock blocks break too
   LVS                             clean (metal and vias traced to the cells'
                                   pins; the kit has no device deck)
   rtl                             7 of 7 items; 12 of 37,243 compare points
                                   rest on 20,000 random cycles
   ==============================  ==========================================

4. Worst paths
==============

The worst path of each mode and corner, as the slack check gives it:

.. table:: Table 4. Worst paths of r13

   =====  ======  =========  ==============================================================
   Mode   Corner  Slack      Path
   =====  ======  =========  ==============================================================
   func   SS      -134.5 ps  setup, ``u_header.len_hot[12]`` to ``u_merge.u_cg_beat.u_icg_5/ENA``
   func   TT      +112.6 ps  setup, ``m_rec_ready`` to ``u_egress.g_slot[0].u_cg_slot.u_icg_5/ENA``
   func   FF      +196.0 ps  setup, the same path
   shift  SS      +260.2 ps  setup, ``cmd_index[1]`` to ``type_map[400]``
   shift  TT      +474.3 ps  setup, the same path
   shift  FF      +585.2 ps  setup, ``cmd_op[1]`` to ``u_ingress.u_cg_r0.u_icg_7/ENA``
   func   SS      +6.1 ps    hold, ``u_ctx_ctrl.wb_residue[6]`` to ``u_ctx_ctrl.cap_residue[119]/SI``
   func   TT      +3.9 ps    hold, the same path
   func   FF      +3.5 ps    hold, ``u_header.window[27]`` to ``lane_window[541]/SI``
   shift  SS      +6.1 ps    hold, as in func
   shift  TT      +3.9 ps    hold, as in func
   shift  FF      +3.5 ps    hold, as in func
   =====  ======  =========  ==============================================================

At SS in func, 626 of 25,100 setup endpoints miss (-23.25 ns in all;
r12: 1,398 and -109.9 ns). The five worst are enables of the merge
unit's R3 slot gates (``u_cg_beat``, ``u_cg_ctx``), from the header's
length loop. Most failing endpoints are register inputs of the R3 and R4
stages, counted by register from the slack check's table:

::

    176 lane_window     80 u_header.len_hot   70 u_header.window
     38 r4_residue      21 r4_next_base       19 u_header.next_add
     17 u_ctx_ctrl bank wr_addr               15 u_desc.r5_keep
     15 r4_next_add     13 u_desc.r5_below    13 pass_hdr

5. Closure plan
===============

.. table:: Table 5. Misses of r13 by class

   ============  =======================================================  ==========================================================
   Class         Miss                                                     Next step
   ============  =======================================================  ==========================================================
   Setup         the R3 slot gate enables and the R3 and R4 registers     the header's length loop and the R3 slot enable in RTL
                 behind the header's length loop (lane window, header     (the r12 study found that an early slot pick lengthened
                 window and positions, R4 residue): -134.5 ps at SS,      that loop); setup repair over every failing endpoint
                 626 endpoints                                            after the tree rather than the worst tenth; a post-route
                                                                          repair stage on the routed database
   ============  =======================================================  ==========================================================

Every other class of r12's closure plan is closed in r13: hold, the port
buffers and slew, routing, DRC, LVS and the comparison with the RTL.

Noted and not acted on: the SRAM clock pins hang on the nearest net of
the register tree, which for five of them is a delay-buffer net ahead of
the leaves, and the port-register spread at SS (44.5 ps) is within 1 ps
of its limit. Not run or not checked in r13: the DRC deck's other 352
windows.
