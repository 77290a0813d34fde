.. ==================================================================
.. r15_main_flow_signoff.rst   third complete make signoff run
.. ==================================================================

r15: third complete sign-off run
================================

The first complete run of main's flow since run r13: gate copies made
at scan stitching with chains ordered by cluster, SRAM clock pins on
the ungated branch that meets each macro's arrival target, setup repair
after global routing, the view checks and the clock check inside
``make signoff``. The RTL is r13's. The clone was made at ``2037068``,
and every stage script and document that ran is that commit's. The run
was started once, from an empty build folder and an empty home folder,
as::

    make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9 SIGNOFF_ARGS=--record

and ran to the end without a stop. Trials of run r16 ran beside it at
lowered priority.

1. Stages
=========

.. table:: Table 1. Stages of r15

   =================  ========================================================
   Stage              Result
   =================  ========================================================
   synthesis          58,186 cells, 8,023.6 um2 (as r13)
   global placement   the same database as r13's, byte for byte (795 s)
   scan and gates     11,851 scan flops in eight chains of 1,477 to 1,482,
                      chain 7 on ``ring_clk`` behind the lockup latch; 265
                      gate copies of at most 96 flops within 80 um
   placement          607 input and 276 output port buffers; setup -83.0 ps
                      with ideal clocks, 89 endpoints (763 s)
   clock tree         nine SRAM clock buffers on their arrival targets;
                      capped setup repair from -170.0 to -130.4 ps; 4,596
                      hold buffers; hold +8.6 ps; 69,213 cells (2,468 s)
   global route       no overflow, 800,193 um; capped setup repair from
                      -162.5 to -141.5 ps; 1,021 hold buffers; setup
                      -141.6 ps, hold -0.3 ps; 70,272 cells, 5,617 of them
                      hold buffers (2,659 s)
   detailed route     14 threads, 1 h 52 min: 20,585 violations after the
                      first iteration, 2,129, 1,197, 22, then none after the
                      fifth; no antenna violation; 662,306 um of wire,
                      775,660 vias, 8,847 um on M7
   final              454,245 fillers (28 s)
   views              every view built; the view checks passed and failed
                      their faulty copies (section 2)
   =================  ========================================================

Trial s5b of run r14 had run the same stage scripts through global
routing from r13's global placement; r15 gave the same figures at each
of those stages.

2. Project checks on the final database
=======================================

.. table:: Table 2. Project checks of r15

   ==========================  ===============================================
   Check                       Result
   ==========================  ===============================================
   reset, four-state           RESET_X PASS
   approved cells, SLVT share  PASS, SLVT 8.9% of 70,272 cells
   floorplan and scan targets  every target met: outline 1.1011, starting
                               utilization 0.4621, 891 signal pins on their
                               edges, no supply or signal shape on a
                               reserved M7 track, eight chains traced
   M7 patch fault              the copy with a patch moved onto a reserved
                               track fails, as it must
   scan shift (Icarus)         SCAN SHIFT PASS on all eight chains, 11,851
                               flops (routed netlist)
   views                       SDC views within tolerance of the mode SDCs at
                               six modes and corners, Liberty models at SS,
                               TT and FF within tolerance of the flat block,
                               hand-off check (approved cells, reserved
                               tracks in the database and the abstract)
                               passed; each faulty copy failed
   clock tree                  fails (table 3)
   ==========================  ===============================================

The clock check (``make check-clock-tree``, specification section 10.5)
ran on the final database with sign-off's parasitics:

.. table:: Table 3. Clock check of r15 (r13 in brackets)

   ======  ================  ===============  ================  ==========================================
   Corner  Insertion         Skew             Gate lead         SRAM arrivals beyond tolerance
   ======  ================  ===============  ================  ==========================================
   SS      359.3 (369.9) ps  91.7 (92.6) ps   114.3 (103.5) ps  one state macro, -25.6 ps (tolerance 25)
   TT      270.4 (282.1) ps  66.5 (63.4) ps   84.5 (77.8) ps    none
   FF      222.2 (233.6) ps  54.4 (48.3) ps   67.7 (63.7) ps    one residue macro, -17.3 ps (tolerance 16)
   ======  ================  ===============  ================  ==========================================

Insertion delay meets its targets; skew and gate lead miss at every
corner, as in r13, with the worst lead now on a copy of the context
control's entry gate (``u_ctx_ctrl.g_entry[1].u_cg_entry.u_icg_10``).
Eight of the nine SRAM clocks are within tolerance at SS against four
in r13. The check's line ``SRAM macros: 9 of 9`` counts the macros
found, not the macros within tolerance. ``make signoff`` ended with
``failed: check-clock-tree`` for this check alone; every other part
ran and passed.

3. Sign-off
===========

``signoff run signoff/hfe.toml --record`` ran every check in both modes
at the SS, TT and FF corners on the final database, its GDS and its
netlist, in 43 minutes. Its summary lines, in the order printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 78 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  crossings    6 of 6 items passed, 201 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 477 s
    PASS  gatesim      24 of 24 items passed, 638 s
    PASS  parasitics   3 of 3 items passed, 701 s
    PASS  electrical   13 of 13 items passed, 702 s
    PASS  lvs          7 of 7 items passed, 707 s
    OPEN  slack        35 of 36 items passed, 710 s
    PASS  corners      11 of 11 items passed, 710 s
    PASS  power        4 of 4 items passed, 782 s
    PASS  macros       15 of 15 items passed, 811 s
    PASS  ir           2 of 2 items passed, 1180 s
    PASS  rtl          7 of 7 items passed, 1350 s
    PASS  drc          3 of 3 items passed, 1353 s
    PASS  routing      6 of 6 items passed, 1441 s
    PASS  clocks       16 of 16 items passed, 2548 s
    PASS  constrained  19 of 19 items passed, 2548 s
    PASS  exceptions   3 of 3 items passed, 2548 s
    PASS  sdc          21 of 21 items passed, 2550 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hfe (not signed off): 27 passed; open: slack; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The open-item list held only ``hfe:slack``, which still gives r13's
figures as its reason. ``runs/signoff.csv`` holds this run's figures.

.. table:: Table 4. Figures of r15 from the sign-off report (r13 in brackets)

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup, SS, func                 -124.0 ps (-134.5), 556 of 25,098
                                   endpoints (626), -24.09 ns (-23.25)
   setup, TT and FF, func          +125.4 and +202.1 ps (+112.6, +196.0)
   hold, worst                     +4.0 ps at FF (+3.5)
   standard cells                  70,272 in the final database (74,771),
                                   10,438.5 um2 (10,757.9)
   wire                            662,307 um (621,840); no router violation
   power (workload, TT)            61.75 mW (61.6)
   static IR drop                  VDD 1.18%, VSS 1.75% (1.19, 1.77)
   clock-pin slew at TT            50.2 ps (37.1), limit 60
   port registers at SS            within 41.9 ps of the mean clock arrival
                                   (44.5), limit 45.45
   DRC                             no marker in the 258 rules judged, in 88
                                   of the die's 440 windows; 34,199 markers
                                   in 15 rules that stock blocks break too
   LVS                             clean (metal and vias traced to the cells'
                                   pins; the kit has no device deck)
   rtl                             7 of 7 items; 12 of 37,243 compare points
                                   rest on 20,000 random cycles
   ==============================  ==========================================

4. Worst paths and classes
==========================

The worst setup path at SS in ``func`` runs from ``lane_window[551]``
(an R3 window register) to the enable of ``u_merge.u_cg_ctx.u_icg``.
Failing endpoints by class, counted from sign-off's endpoint table at SS
in ``func``:

.. table:: Table 5. Misses of r15 by class (SS, func)

   =====================  ============  ==========
   Class                  Endpoints     Worst
   =====================  ============  ==========
   gate enables           22            -124.0 ps
   header ``len_hot``     80            -108.5 ps
   header window          72            -80.8 ps
   ``lane_window``        198           -79.9 ps
   other header           107           -77.0 ps
   others                 15            -64.1 ps
   descriptor unit        51            -39.9 ps
   SRAM pins              3             -36.5 ps
   merge, context, R4,    8             -11.1 ps
   egress
   total                  556           -24.09 ns
   =====================  ============  ==========

Hold is met in both modes at every corner; the worst is +4.0 ps at FF,
from ``u_header.tmpl[0]`` to the template macro's address.

5. Against r13
==============

Main's flow took 4,499 standard cells and 4,557 hold buffers out of
the final database (70,272 against 74,771), brought eight of nine SRAM
clocks within tolerance, and gained 10.5 ps of worst setup, with 70
fewer failing endpoints and 0.84 ns more in total. The classes are
r13's: the R3 gate enables and the R3 and header registers behind the
header's pass loop. Run r16 (trial H) finds the larger part of that loop
in the RTL, and commit ``da8a11b`` changes it after this run.

6. Not run or not checked
=========================

The layout picture ``final.png`` was made by hand from the run's final
shapes with the flow's own command (``scripts/layout_picture.py``),
because the rule that makes it had moved under the ECO target in
``1c8f91b``; commit ``7fd292f`` puts it back under the final stage. The
ECO stage was not run. The DRC deck ran on 88 of the die's 440 windows,
as its configuration asks; the others were not checked.
