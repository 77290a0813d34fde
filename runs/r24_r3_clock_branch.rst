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

6. Not run or not checked
=========================

Trial B was not routed in detail, so no figure here is sign-off's; the
tree and global-route figures are OpenROAD's on estimated parasitics.
The stages up to detailed placement are r21's (the same scripts and
netlist). The cause of the first tree stage's ``STA-0564`` was not
found; the later stages with the same handle pattern (global routing)
ran through. The project's clock tree check was not run, since it
reads a final database. Trial D's repair and later stages are not in
this record unless section 5 gives them.
