.. ==================================================================
.. r12_first_signoff_run.rst   first complete make signoff run
.. ==================================================================

r12: first complete sign-off run
================================

The first run of ``make signoff`` from a clean clone to a GDS, the
hand-off views and a complete sign-off report in both modes at the three
corners. The clone held commit ``82ab973`` (RTL of the freeze,
``c9dd937``) with two stage fixes taken from the commits that followed
it while the run was under way: the filler cells of all three threshold
flavours (``b1a53a9``, after the final stage stopped with DPL-0050) and
GDS streaming with empty SRAM cells (``78394b5``, after ``def2stream.py``
stopped on them). Neither touches a stage before the final one. The run
was started as::

    make signoff THREADS=8 DRT_END_ITER=1

Every stage ran at eight threads. The detailed router was capped at two
iterations (``DRT_END_ITER=1``), because one iteration takes over an hour
on this block and the run had to end in a bounded time. The cap counts
the last iteration from 0, so 1 gave two iterations, not the one that was
meant.

The run was started four times in the same clone, and each start reused
the stages whose inputs were unchanged. The first start, without the
cap, was stopped by hand during the router's first iteration.
The second stopped in the final stage (DPL-0050, no LVT filler) and the
third in GDS streaming (no layout for the SRAM cells). The fourth ran to
the end after the two fixes above.

1. Stages
=========

Synthesis, scan and placement gave r11's figures again (the same RTL and
the same scripts up to the clock tree): 56,937 cells and 7,866.8 um2,
eight chains of 1,474 to 1,477 flops, -92.9 ps at placement. The clock
tree and its electrical repair left setup at -333.0 ps and hold at
-74.0 ps, as in r11.

.. table:: Table 1. Stages of r12 after placement

   =================  ========================================================
   Stage              Result
   =================  ========================================================
   clock tree         259 clock gate copies, nine SRAM clock buffers; setup
                      -333.0 ps, total -114.3 ns; hold -74.0 ps (249 s)
   global route       no overflow; M2 demand 170,068 of 390,281 (r11:
                      279,732 of 803,039); setup -373.1 ps, total -158.1 ns;
                      hold -83.4 ps (732 s)
   detailed route     two iterations, 2 h 19 min: 18,364 markers after the
                      first (r11: 23,686), 1,867 after the second;
                      600,235 um of wire, 708,292 vias, 4,183 um on M7
   final              472,368 fillers of the three flavours (54 s)
   GDS                KLayout ``def2stream.py``, SRAM cells empty
   views              netlists, LEF abstract, SPEF, SS and FF Liberty (one
                      session each), mode SDCs, GDS; ``check_abstract.tcl``
                      passed and failed its three faulty copies
   =================  ========================================================

The router's markers after the second iteration, by layer:

::

    [INFO DRT-0199]   Number of violations = 1867.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0     65      0     41      0      7
    EOL                  0    116     16      0     15      0      0      0
    Metal Spacing       13     33    245      0     13      0     20      0
    Recheck             15    248    160      0     15      0      0      0
    Short                0     57     23      0     15      0      0      0
    eolKeepOut           0    621     65      0     64      0      0      0

2. Project checks on the final database
=======================================

.. table:: Table 2. Project checks of r12

   ==========================  ===============================================
   Check                       Result
   ==========================  ===============================================
   reset, four-state           RESET_X PASS
   approved cells, SLVT share  PASS, SLVT 8.9% of 63,647 cells
   floorplan and scan targets  the script stopped at its first routed M7
                               patch (``dbWireDecoder getRect`` takes no
                               arguments from Tcl); rerun by hand on the same
                               database with the fix of ``71eb10c``: every
                               target met, 3 M7 patches, none on a reserved
                               track, 1,002 tracks free
   scan shift (Icarus)         SCAN SHIFT PASS on all eight chains, 11,813
                               flops (228 s)
   ==========================  ===============================================

With one M7 patch of the final DEF moved onto a reserved track, the
fixed script fails (``tests/cases/check_floorplan_patch_bad.sh``).

3. Sign-off
===========

``signoff run signoff/hfe.toml`` ran every check in both modes at the
SS, TT and FF corners on the final database, its GDS and its netlist, in
51 minutes. Its summary lines, in the order printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  bench        16 of 16 items passed, 76 s
    FAIL  antenna      0 of 1 items passed, 80 s
    PASS  structure    7 of 7 items passed, 88 s
    FAIL  placement    4 of 5 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  crossings    6 of 6 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  mutants      2 of 2 items passed, 322 s
    FAIL  grid         7 of 8 items passed, 425 s
    FAIL  macros       15 of 16 items passed, 634 s
    PASS  gatesim      24 of 24 items passed, 730 s
    OPEN  lvs          6 of 7 items passed, 753 s
    OPEN  electrical   10 of 13 items passed, 766 s
    FAIL  parasitics   3 of 4 items passed, 768 s
    OPEN  slack        29 of 36 items passed, 775 s
    FAIL  corners      11 of 12 items passed, 775 s
    FAIL  power        4 of 5 items passed, 847 s
    FAIL  ir           2 of 3 items passed, 1278 s
    OPEN  drc          3 of 9 items passed, 1741 s
    OPEN  routing      4 of 21 items passed, 2148 s
    OPEN  rtl          3 of 6 items passed, 2772 s
    PASS  constrained  19 of 19 items passed, 3031 s
    FAIL  clocks       16 of 17 items passed, 3031 s
    PASS  exceptions   3 of 3 items passed, 3031 s
    PASS  sdc          21 of 21 items passed, 3033 s
    PASS  goals        3 of 3 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL hfe (not signed off): 14 passed; failed: placement, macros,
    grid, antenna, power, ir, corners, parasitics, clocks; open: rtl, routing,
    drc, lvs, slack, electrical, record

The nine checks under "failed" each failed on one item only, the same in
every case, for example:

::

    fail pending/*: nothing fails under the pending row hfe:grid: remove the row

Their rows in ``signoff/pending`` were written from r11, before these
checks had a final database to judge; every other item of them passed.
The rows were removed after the run. ``make signoff`` then ended with
``failed: check-floorplan signoff`` (section 2 for the first).

A second ``signoff run`` on the same build, with the new open-item list
and ``--record``, wrote the run's figures to ``runs/signoff.csv`` and
ended:

::

    SIGNOFF FAIL hfe (not signed off): 22 passed; failed: record; open: rtl,
    routing, drc, lvs, slack, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults
    fail pending/*: nothing fails under the pending row hfe:record: remove the row

Its figures equal the first run's. The record row was then removed, so
the list of open items matches this build exactly.

.. table:: Table 3. Figures of r12 from the sign-off report

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   placed standard cells           63,647, 9,903.1 um2 (51.4% of the core
                                   with the macros)
   wire                            600,235 um, 708,292 vias, 4,183 um on M7
   power (workload, TT)            57.7 mW: internal 46.2, switching 10.3,
                                   leakage 1.3; clock 10.0, macros 27.9
   macro power                     3.10 mW for each of the nine macros, above
                                   the 3, 2 and 2.5 mW the specification
                                   assumes, so no power is added for them
   static IR drop                  VDD 1.27%, VSS 1.65% (limit 2.5%), with
                                   the bump feed points of section 10.3 of
                                   the specification
   clock                           latency 352 ps at SS, skew 67 ps, clock-pin
                                   slew 32.0 ps at TT (limit 60), port
                                   registers within 24.7 ps of the mean
                                   (limit 45.5)
   DRC                             57 markers in 6 rules judged, 33,351 in 15
                                   rules that stock blocks break too; 88 of
                                   440 windows
   ==============================  ==========================================

4. Worst paths
==============

The worst path of each mode and corner, as the slack check gives it:

.. table:: Table 4. Worst paths of r12

   =====  ======  =========  ==============================================================
   Mode   Corner  Slack      Path
   =====  ======  =========  ==============================================================
   func   SS      -336.4 ps  setup, ``u_header.window[66]`` to ``u_merge.u_cg_hist.u_icg_8/ENA``
   func   TT      +6.5 ps    setup, ``u_header.len_hot[38]`` to ``u_merge.u_cg_hist.u_icg_8/ENA``
   func   FF      +194.0 ps  setup, ``u_header.len_hot[38]`` to ``u_merge.u_cg_hist.u_icg_8/ENA``
   shift  SS      +212.8 ps  setup, ``cmd_op[1]`` to ``u_ingress.u_cg_r0.u_icg_7/ENA``
   shift  TT      +433.4 ps  setup, the same path
   shift  FF      +559.1 ps  setup, the same path
   func   SS      -72.1 ps   hold, ``s_axis_tdata[43]`` to ``u_ingress.g_slot[1].data_q[43]``
   func   TT      -56.6 ps   hold, the same path
   func   FF      -49.1 ps   hold, the same path
   shift  SS      -72.1 ps   hold, the same path
   shift  TT      -56.6 ps   hold, the same path
   shift  FF      -49.1 ps   hold, the same path
   =====  ======  =========  ==============================================================

At SS in func, 1,398 of 25,016 setup endpoints miss (-109.9 ns in all);
hold misses on 2,074 to 3,008 endpoints, most of them inputs from the
stream ports into the ingress slot registers, whose clock arrives after
the mean clock arrival that the port budgets count from. Hold is worst at
SS because the tree's latency spread grows with the corner.

5. Closure plan
===============

.. table:: Table 5. Misses of r12 by class

   ============  =======================================================  ==========================================================
   Class         Miss                                                     Next step
   ============  =======================================================  ==========================================================
   Setup         clock gate enables from ``advance_r3`` and the R3        the RTL study below; then setup repair after the tree,
                 header loop, egress slot and lane select paths:          which did not converge at r11's -333 ps
                 -336.4 ps at SS, 1,398 endpoints
   Hold          stream inputs into the ingress slot registers and scan   hold repair after the tree with delay cells at the
                 inputs: -72.1 ps at SS, up to 3,008 endpoints            inputs, once setup is near
   Electrical    6 pins over the slew limit; 617 ports without a          buffer every port (input and output buffers before
                 buffer                                                   placement); repair_design after routing
   Routing       1,386 markers and 91 shorts after two iterations         detailed routing to its end (64 iterations); the
                                                                          second iteration alone took the markers from 18,364
                                                                          to 1,867
   DRC, LVS      57 markers, 60 shorts, all at the router's unfinished    follow routing
                 places
   RTL check     mask bit 7 and header histories                          RTL change of commit ``040442a`` (passes on its
                                                                          synthesized netlist), to be routed
   ============  =======================================================  ==========================================================

A study of the setup misses in RTL, on a scratch copy alongside the run
and not part of this repository's RTL, moved the descriptor select's lane
offset, size and field into R6 registers and fed the merge and header
histories from R4. After the tree it gave -276.8 ps and -19.7 ns of setup
(r12's tree: -333.0 ps and -114.3 ns), with the bench, coverage and
mutants passing. The R3 slot gates that wait for ``advance_r3`` were left
at -207 to -277 ps: the slot pick that would give them an early enable
lengthened the header pass loop (``u_header.len_hot``) beyond what it
saved.

Not run or not checked in r12: the router's remaining iterations and
the DRC deck's other 352 windows.
