.. ==================================================================
.. r24_r3_clock_branch.rst   R3 loop clock branch
.. ==================================================================

r24: a clock branch for the R3 loop
====================================

After run r21 the misses at sign-off were the enables of the R3 gate
copies (-47.7 ps on 11 endpoints) and the header's pass state
(``len_hot``, -22.4 ps on 60 endpoints). Both belong to one loop: the
pass state and the R3 window registers sit below the R3 copies, and
each path of the loop runs from a register below one copy to the
enable of another copy or back to the pass state. Run r21's worst path,
read from sign-off's SS report in ``func``::

    u_header.len_hot[72]/CLK     454.1   (clkbuf_leaf_60 > clkbuf_r3_0 > u_cg_pass.u_icg)
    u_merge.u_cg_ctx.u_icg_3/ENA 1215.1  data arrival
    u_merge.u_cg_ctx.u_icg_3/CLK 1223.1  (clkbuf_1_1_0 > ... > clkbuf_leaf_34 > clkbuf_r3_12)
    clock reconvergence pessimism  12.5
    library setup time            -41.2
    slack                         -47.7

The launch clock came down the ``clkbuf_1_0_0`` half of the tree and
the capture clock down the ``clkbuf_1_1_0`` half, so the two parted at
the root buffer (109 ps) and the 5% derates counted on the rest of both
insertion delays. On r21's final database the 16 R3 copies hung on
leaves of three level-2 trunk buffers.

Two physical trials came first, on r21's final database with sign-off's
SS parasitics (OpenROAD's figures, which equal sign-off's before any
change). Every cell of the failing paths' cones in LVT or RVT taken to
SLVT, three rounds and 430 cells, gained 2.9 ps (-47.7 to -44.8 ps):
the cones are wide, and each swap moved the endpoint to a parallel path
of nearly the same delay. The flavour swaps of the ECO stage have
therefore little left to take.

1. Change
=========

The tree stage builds the R3 copies a branch of their own in place of
run r18's planned skew (trial T3, buffers on the clock pins of the early
copies): the copies are taken off the tree builder's nets, one BUFx12
for each quarter of their area drives them, one root BUFx12 at their
centroid drives those four, and a chain from a trunk net drives the
root. The chain starts at the deepest trunk net above at least half of
the copies and moves one trunk level up while the copies' registers
come later than the registers of the latest copy did on the builder's
tree; then buffers are added in front of the root while they come
early. The loop's common path then ends at the root.

2. Trials
=========

Each trial ran main's tree stage with the changed script from r21's
placed database (same netlist; ``make synth`` of main gives r21's
netlist byte for byte) in a build folder of its own.

- A0: one root buffer driving the 16 copies, and the buffer that the
  tree builder puts below each copy taken out, so that the copy drives
  its leaf buffers. With one chain buffer from ``delaynet_54_clk`` the
  copies' registers came at 501.3 ps, against 509.7 ps in A on the same
  branch without taking the buffers out: about 8 ps of lead, since an
  ICGx4 drives eight leaf buffers about as slowly as it drives one
  BUFx12 and that buffer drives them. Stopped after the branch step.
- A: as A0 with the buffers below the copies kept, and the chain's
  target the gated registers' median (446.5 ps). The branch moved from
  ``delaynet_54_clk`` two levels up to ``clknet_2_1_0_clk``, where the
  copies' registers came at 435.5 ps: 11 ps early of the gated median
  and about 31 ps earlier than on r21's tree. The root driving 16
  copies gave their clock pins a slow edge: on the worst gate path the
  gate's setup time rose from 50.5 to 61.2 ps, and the step from the
  driving buffer's output to the copy's gated clock from 21.7 to 44.4
  ps. Stopped during the repair.
- B: one buffer for each quarter, no buffer taken out below the
  copies, and the target the registers of the latest copy (469.4 ps, as
  trial T3 of run r18 placed them). The branch started at
  ``delaynet_54_clk`` (517.6 ps) and moved to ``clknet_3_3__leaf_clk``
  (474.0 ps, one chain buffer); the copies' clock pins came at 380.0 to
  390.5 ps.

.. table:: Table 1. Before the tree stage's repair (placement parasitics, SS)

   ===================  =================  =================  =================
   Class                r21                A                  B
   ===================  =================  =================  =================
   R3 gate enables      -125.0 ps (14)     -106.4 ps (14)     -96.6 ps (14)
   ``len_hot``          -36.4 ps (80)      -54.5 ps (78)      -21.8 ps (74)
   header, other        -54.3 ps (126)     -62.4 ps (155)     -54.4 ps (87)
   R3 window            -36.1 ps (53)      -59.2 ps (279)     -30.5 ps (50)
   other gate enables   -153.9 ps (54)     -153.9 ps (54)     -153.9 ps (54)
   descriptor unit      -65.1 ps (76)      -60.2 ps (79)      -58.8 ps (81)
   R4 registers         -31.5 ps (41)      -1.1 ps (3)        -40.8 ps (58)
   others               -76.3 ps (35)      -47.9 ps (34)      -86.3 ps (34)
   failing, total       479, -12.03 ns     696, -20.77 ns     452, -10.16 ns
   ===================  =================  =================  =================

On B's worst R3 gate path the common-path credit rose from 14.8 to
37.9 ps. In A the R3 registers' early arrival cost the paths into them
(R3 window, ``len_hot`` from the class table and ``skid_full``) more
than the branch gained. B keeps the planned skew and gains on both
loop classes; the R4 registers, which the R3 registers launch into,
lose 9 ps. The other gate enables (context entries, descriptor window)
are the worst class at this point in every trial, as in r21, and are
repaired by the later stages.

3. Tree stage of trial B
========================

Trial B's script is main's ``flow/cts.tcl`` of this change. Its first
tree stage (seven threads) ended its setup repair at -64.5 ps and then
stopped on an error that the next command cannot raise on a valid call
(``STA-0564``, positional arguments to ``detailed_placement``, given
none); the step in between cleared the do-not-touch flag of the clock
cells through instance handles kept across the repair. The stage now
finds those cells again by name, and the second run (twelve threads)
ran through in 3,207 s with the same repair figures. It was run with
``openroad`` directly in the trial's clone; its stamp was then written
as ``make`` computes it from the committed script, so that the later
stages run through ``make``.

::

    R3 branch: source net delaynet_54_clk (depth 6, above 8 of 16 copies)
    R3 branch: from delaynet_54_clk, copies' registers median 517.6 ps against 469.4
    R3 branch: from clknet_3_3__leaf_clk, copies' registers median 474.0 ps against 469.4
    final |  5 | 1561 | 60 | 3 | 29 | +0.0% | -64.486 | -27898.7 | -3147.1 | 225 | u_merge.u_cg_ctx.u_icg_3/ENA
    Cells after cts: 70485, hold buffers 5409

.. table:: Table 2. After the tree stage (placement parasitics, SS; classes counted from OpenROAD's failing endpoints)

   ===================  =================  =================
   Class                r21                r24 (B)
   ===================  =================  =================
   R3 gate enables      -91.0 ps (14)      -65.3 ps (14)
   ``len_hot``          -49.2 ps (79)      -28.7 ps (79)
   header, other        -31.0 ps (73)      -25.8 ps (68)
   R3 window            -16.2 ps (32)      -17.5 ps (23)
   other gate enables   -26.6 ps (3)       -26.8 ps (3)
   descriptor unit      -29.1 ps (60)      -26.0 ps (31)
   context control      -22.7 ps (20)      -22.7 ps (22)
   R4 registers         -28.4 ps (27)      -28.1 ps (24)
   others               -27.8 ps (8)       -31.9 ps (6)
   worst, failing       -91.0 ps, 316      -65.3 ps, 270
   total                -5.85 ns           -3.58 ns
   hold (stage)         +9.0 ps            +7.9 ps
   cells                70,476             70,485
   ===================  =================  =================

The worst path is still an R3 gate enable, from the pass state below
the copy on ``clkbuf_r3_sub_1`` (four copies) to ``u_merge.u_cg_ctx.u_icg_3``,
alone on ``clkbuf_r3_sub_3``, whose clock pin came 8.4 ps before the
pass state's copy at the branch step (380.0 against 388.4 ps). The
copies' clock pins spread over 10.5 ps; a trial (C) of run r18's
per-copy buffering on the branch added no buffer, since no copy was
short by half a buffer's delay, and was stopped.

4. Global routing of trial B
============================

``make global-route THREADS=12`` in the trial's clone took trial B's
tree database through main's global-route stage in 3,664 s. No layer
overflowed, and the stage's setup repair (300 iterations on the worst
tenth) went from -91.5 to -76.3 ps, against -115.0 to -96.3 ps in r21::

    0*    | ... |  -91.462 |   -43564.1 |   -20204.6 |    695 | u_merge.u_cg_ctx.u_icg_3/ENA
    final | ... |  -76.269 |   -37309.1 |    -6109.0 |    301 | u_merge.u_cg_ctx.u_icg_3/ENA
    Cells after global_route: 71958, hold buffers 6814
    worst slack max -76.4
    worst slack min 2.1

.. table:: Table 3. After global routing (global-route parasitics; setup at SS, hold at FF)

   ===========================  ======================  ======================
   Figure                       r21                     r24 (B)
   ===========================  ======================  ======================
   setup, worst                 -96.5 ps                -76.4 ps
   setup, total                 -8.50 ns                -6.33 ns
   worst endpoint               ``u_cg_ctx.u_icg_3``    ``u_cg_ctx.u_icg_3``
   hold, worst                  +6.6 ps                 +2.1 ps
   overflow                     0                       0
   wire                         805,200 um              806,165 um
   cells (hold buffers)         71,801 (6,654)          71,958 (6,814)
   ===========================  ======================  ======================

The five worst endpoints are R3 gate enables (-76.4 to -62.1 ps). From
global routing to sign-off, r21 gained 48.8 ps through detailed routing
and the ECO stage.

5. Trial D: the pass state's copies on a buffer of their own
=============================================================

Trial D is B with the two pass-state copies taken out of the quarters
and driven by a fifth buffer of the root, so that the context copy
that sat alone on its quarter's buffer no longer comes before them. At
the branch step the copies' clock pins came at 384.5 to 394.7 ps, the
pass-state copies at 384.6 ps and ``u_merge.u_cg_ctx.u_icg_3`` at 386.9
ps (B: 388.4 and 380.0 ps). It ran at four threads beside a CI dry run.

.. table:: Table 4. Before the tree stage's repair, B against D (placement parasitics, SS)

   ===================  =================  =================
   Class                B                  D
   ===================  =================  =================
   R3 gate enables      -96.6 ps (14)      -85.9 ps (14)
   ``len_hot``          -21.8 ps (74)      -20.3 ps (75)
   header, other        -54.4 ps (87)      -51.1 ps (75)
   R3 window            -30.5 ps (50)      -24.2 ps (39)
   descriptor unit      -58.8 ps (81)      -58.8 ps (81)
   R4 registers         -40.8 ps (58)      -39.1 ps (51)
   others               -86.3 ps (34)      -79.8 ps (34)
   failing, total       452, -10.16 ns     423, -9.63 ns
   ===================  =================  =================

D is better than B in every class before the repair. It is not in
main: B's databases through global routing are ready for the complete
run, which D would put back by the tree and global-route stages.

6. Detailed routing, ECO and sign-off of trial B
================================================

From trial B's global-route database the run went on in its clone at
commit ``2369b93`` (main's head; no stage script differs from
``c02dcd8``, and ``make`` reported every stage through global routing
unchanged), started once, with an empty home folder, as::

    make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9 SIGNOFF_ARGS=--record

It ran to the end without a stop, with trial D's and then run r25's
tree stage beside it at lower priority. The stages through detailed
placement are r21's databases (the same scripts and netlist); the tree
stage was run with ``openroad`` directly in the clone (section 3).

.. table:: Table 5. Stages of r24 after global routing

   =================  ========================================================
   Stage              Result
   =================  ========================================================
   detailed route     14 threads, 1 h 50 min: 21,409 violations after the
                      first iteration, 2,385, 1,239, 31, 7, 1, then none
                      after the seventh; 666,946 um of wire, 786,440 vias,
                      7,374 um on M7
   timing ECO         extraction in its own session; setup -65.0 ps (192
                      endpoints, -3.84 ns), hold -4.14 ps (7 endpoints);
                      registers and gate copies to SLVT in three rounds (8
                      and 187, 5, 2) to -42.2 ps (107, -1.23 ns); the
                      repair's flavour swaps to -40.4 ps (74, -0.79 ns);
                      seven hold endpoints mended by 11 swaps (+0.33 ps);
                      329 swaps in all, no other change, all 72,633 routed
                      nets with their wires (628 s; OpenROAD's figures on
                      the stage's extraction)
   final              fillers (52 s); 71,958 standard cells
   =================  ========================================================

Against r21 the routed database started the ECO stage 13.6 ps better
(-65.0 against -78.6 ps) and ended it 7.3 ps better. The repair's
combinational swaps gained only 1.8 ps here (r21: 10.9 ps); why was not
analysed. The hold misses before the hold round were inputs of the
residue macros (address, chip enable, write data) and two lane window
bits, each mended by flavour swaps on its own path.

7. Sign-off of r24
==================

``signoff run signoff/hfe.toml --record`` ran every check in both modes
at the SS, TT and FF corners. The verdict::

    SIGNOFF OPEN hfe (not signed off): 26 passed; open: slack; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the run's clone, which has no
locked limits beside it; ``signoff run signoff/hfe.toml --only lock``
in the project's own checkout passes. Every check that passed in r21
passes. The one open check is setup at SS in ``func``.

.. table:: Table 6. Figures of r24 from the sign-off report (r21 in brackets)

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup, SS, func                 -40.4 ps (-47.7), 76 failing endpoints
                                   (77), -0.80 ns (-0.95)
   setup, TT and FF, func          +133.7 and +211.3 ps (+151.5, +223.5)
   setup, shift                    +250.8 ps at SS (met at every corner)
   hold                            +9.5 ps at SS, +2.7 ps at TT, +0.33 ps
                                   at FF, both modes (+8.4, +2.6, +0.58)
   standard cells                  71,958 (71,801), 10,546 um2 (10,537)
   wire                            666,946 um (666,015), 786,440 vias
   power (workload, TT)            61.76 mW (61.82)
   static IR drop                  VDD 1.19%, VSS 1.72% (1.72% worst)
   clock-pin slew at TT            31.5 ps (33.6), limit 60
   port registers at SS            within 37.9 ps of the mean clock arrival
                                   (38.5), limit 45.45 (review item R13-6)
   routing                         no marker
   DRC                             no marker in the rules judged; 34,065
                                   markers in rules that stock blocks
                                   break too (34,160)
   LVS                             clean
   ==============================  ==========================================

The ECO stage's figures on its own extraction (-40.4 ps, 74 endpoints,
-0.79 ns) give sign-off's worst slack; sign-off counts two more
endpoints (76, -0.80 ns).

.. table:: Table 7. Project checks of r24

   ==========================  ===============================================
   Check                       Result
   ==========================  ===============================================
   reset, four-state           RESET_X PASS
   approved cells, SLVT share  PASS, SLVT 10.2% of 71,958 cells (r21: 10.8%)
   floorplan and scan targets  every target met; SCAN SHIFT PASS on the
                               routed netlist
   views                       SDC views and Liberty models within tolerance;
                               hand-off and abstract checks passed; each
                               faulty copy failed
   clock tree                  fails on skew and gate lead (table 8)
   ==========================  ===============================================

.. table:: Table 8. Clock check of r24 (r21 in brackets)

   ======  ================  ================  ================  ================
   Corner  Insertion         Skew              Gate lead         SRAM arrivals
   ======  ================  ================  ================  ================
   SS      414.9 (418.1) ps  105.1 (93.5) ps   111.2 (111.1) ps  9 of 9 (9 of 9)
   TT      308.6 (311.6) ps  74.7 (64.7) ps    82.8 (82.7) ps    9 of 9 (9 of 9)
   FF      249.7 (252.2) ps  58.5 (49.5) ps    66.9 (66.7) ps    9 of 9 (9 of 9)
   ======  ================  ================  ================  ================

The skew grew by 11.6 ps at SS: the latest registers are the R3 copies'
(480.5 ps at SS), which the branch holds at the planned late arrival of
run r18, while the median came 3.2 ps earlier. The gate lead is still
at ``u_merge.u_cg_hist.u_icg_5``, not on the R3 branch.

8. Worst paths and classes of r24
=================================

The worst path at SS in ``func``, read from sign-off's report, runs from
``u_header.len_hot[61]`` (below the pass state's copy
``u_header.u_cg_pass.u_icg_1`` on ``clkbuf_r3_sub_1``, four copies) to
the enable of ``u_merge.u_cg_ctx.u_icg_3``, alone on
``clkbuf_r3_sub_3``::

    u_header.len_hot[61]/CLK          455.1  (clkbuf_r3_sub_1 44.9, gate 26.6, two buffers 71.0)
    u_merge.u_cg_ctx.u_icg_3/ENA     1226.3  data arrival (20 cells, 771 ps)
    u_merge.u_cg_ctx.u_icg_3/CLK     1218.4  (clkbuf_r3_sub_3 34.0)
    clock uncertainty                 -27.0
    clock reconvergence pessimism     35.4
    library setup time               -40.9
    slack                            -40.4

The common path now ends at the branch root (credit 35.4 ps against
r21's 12.5). The launching register comes 99.4 ps after its copy's
clock pin (the gate and the two buffer levels below it), and the
lightly loaded quarter buffer of the capturing copy is 10.9 ps faster
than the pass state's, which is the part that trial D takes away.

.. table:: Table 9. Misses of r24 by class (SS, func; from sign-off's endpoint table, each endpoint once at its worst; r21 in brackets)

   =====================  ============  ====================
   Class                  Endpoints     Worst
   =====================  ============  ====================
   R3 gate enables        12 (11)       -40.4 (-47.7) ps
   header ``len_hot``     50 (60)       -17.3 (-22.4) ps
   other header           2 (3)         -28.3 (-9.6) ps
   R4 registers           7 (0)         -14.7 (--) ps
   other gate enables     2 (0)         -6.4 (--) ps
   others                 3 (3)         -23.2 (-12.4) ps
   total                  76 (77)       -0.80 (-0.95) ns
   =====================  ============  ====================

Every failing path but two starts at the pass state (``len_hot``). The
ones into ungated registers (``pass_first`` -28.3 ps, ``r3_valid``
-23.2, ``skid_full`` -20.9, ``hist_load``, seven ``r4_next_*``) get no
common-path credit at all: the ungated registers' tree hangs from the
clock port through the tree builder's chain of seven delay buffers, so
their clock and the pass state's part at the port. Run r25 drives that
tree's root from the R3 branch's source net instead. The two other gate
enables (``u_egress.u_cg_rec.u_icg_3``, ``u_egress.g_slot[1].u_cg_slot.u_icg_3``,
-6.4 and -0.2 ps) are paths from the input ``m_rec_ready`` to early
gate clocks; their input budget is counted from the mean clock arrival,
which came 3.2 ps earlier than in r21.

Three readings of r24's final database with its ECO extraction, none
of them run as a change:

- The pass loop itself (``len_hot`` back to ``len_hot``, -17.3 ps on
  ``u_header.len_hot[51]``) launches below one pass-state copy and
  captures below the other, so its common path ends at the branch root
  (credit 35.4 ps). At the first buffer below a pass-state copy the late
  and early arrivals differ by 49.1 ps, so one copy for all the pass
  state's registers might add about 14 ps of credit on that loop. No
  clock skew between the two ends helps a path from the pass state back
  into it otherwise.
- Paths launched by the 173 registers below the pass-state copies into
  other registers are at -40.4 ps at worst (23 failing of 88 reported),
  paths from other registers into them at -9.3 ps (7 failing of 104); their
  own gate enables have more than 350 ps to spare. Bringing the pass
  state's copies about 15 ps earlier would balance the two sides; hold
  into the pass registers is +21.2 ps at SS, and no hold path from them
  to other registers has less than 50 ps at SS.
- The linear chain of AND gates on the worst path (``_51701_`` to
  ``_51704_``) is not what makes it late: its leaves arrive from 576 to
  697 ps and the latest ones already enter its last gate (output at 729
  ps), so rebalancing the chain would gain little.

9. Not run or not checked
=========================

The stages through detailed placement were not rerun: their databases
are r21's, made by the same scripts from the same netlist. The cause of
the first tree stage's ``STA-0564`` was not found. The DRC deck ran on
the windows its configuration asks for. Trial D was not taken past its
tree stage's repair, which was stopped at iteration 191 when run r25
(trial D with the register tree's new root) was started; its
pre-repair figures are those of table 4. Trial D's change is in main
as part of run r25's.
