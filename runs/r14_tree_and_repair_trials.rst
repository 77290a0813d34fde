.. ==================================================================
.. r14_tree_and_repair_trials.rst   clock tree, gate enable and ECO trials
.. ==================================================================

r14: clock tree, gate enable and repair trials
==============================================

Run r13 missed setup at SS in ``func`` by 134.5 ps, with its worst paths
from the header's length loop to the enables of the R3 clock gates
(``u_merge.u_cg_beat``, ``u_cg_ctx``). r14 is a set of trials, each judged
after the clock tree or on r13's routed database, that took the review
findings of r13 to their causes: the tree (insertion delay, skew, gate
clusters, SRAM clock pins), the gate enables in the RTL, the scan order
against the gate clusters, and repair coverage up to a scripted ECO stage.
No trial was routed from a new placement, so no new sign-off verdict came
of r14. Figures are OpenROAD's at SS with placement parasitics unless a
line says otherwise; the post-route figures use the platform's
extraction rules.

1. Where r13's clock went
=========================

Timing r13's final database at SS with sign-off's parasitics showed the
worst path's capture gate (``u_merge.u_cg_beat.u_icg_5``) clocked at
226 ps, behind seven buffers of the tree that the tree builder gives to
sinks with an insertion delay (the gate copies), while the launching
flop (``u_header.len_hot[12]``) sat at 390 ps, behind its own gate copy
and a two-buffer subtree. The gating check therefore lost 164 ps of clock
and a 48.5 ps setup time against the flops' 18 to 35 ps. The ungated
flops hang on a second tree (``clk_regs``) that the builder delays with
six delay buffers to meet the gated subtrees. The project's new clock
check (``scripts/check_clock_tree.tcl``, section 4) read r13's tree as:

.. table:: Table 1. r13's clock tree by the clock check

   ======  =============  ========  ==========  =================================
   Corner  Insertion      Skew      Gate lead   SRAM arrivals beyond tolerance
   ======  =============  ========  ==========  =================================
   SS      369.9 ps       92.6 ps   103.5 ps    four state macros, +47 to +98 ps
   TT      282.1 ps       63.4 ps   77.8 ps     four state macros, +29 to +61 ps;
                                                residue banks 2 and 3, -21, -30 ps
   FF      233.6 ps       48.3 ps   63.7 ps     four state macros, +20 to +40 ps;
                                                residue banks 2 and 3, -24, -34 ps
   ======  =============  ========  ==========  =================================

Insertion delay meets the targets of specification section 10.5. Skew
(targets 60, 45 and 38 ps) and gate lead (the same) miss at every
corner: a gate copy's clock pin runs up to 103.5 ps ahead of its flops
at SS (``u_header.u_cg_pass.u_icg_1``), through its two-buffer subtree.
The four state macros hang 47 to 98 ps behind the flops at SS on the
delay-buffer nets that the nearest-net rule chose. A first version of
the check measured the lead only to flops that a copy drives directly,
and read 21.6 ps; it now follows the copy's buffer subtree.

2. Clock tree trials
====================

Each trial cloned the gates and built the tree on r13's placement (trials
A to D) and stopped after the electrical repair, before setup repair.
Arrivals are over every register clock pin at SS.

.. table:: Table 2. Tree trials on r13's placement

   =====  ==========================================  ===============  =========  =========  ==========
   Trial  Tree                                        Flops p5 to p95  Flop p50   Gate p50   Worst setup
   =====  ==========================================  ===============  =========  =========  ==========
   r13    96 flops a gate copy, stock tree            373 to 445       395        314        -256.5
   A      16 flops a copy within 30 um, stock tree    448 to 500       472        398        -315.2
   B      as A, ``-no_insertion_delay``               324 to 443       423        342        -313.2
   C      as A, tree on ``clk`` and ``ring_clk``      376 to 407       392        356        -236.1
          only (copies drive their flops directly)
   D      as C, macro clusters of 16 within 40 um     357 to 418       377        337        -237.2
   =====  ==========================================  ===============  =========  =========  ==========

r13's row gives its arrivals on the database of its tree stage and its
worst setup at the start of that stage's repair. Trial C balanced the
flops best (31 ps from p5 to p95 against r13's 72)
with the copies one gate delay ahead of their flops. Its misses split
into two classes: 411 gate enables down to -236.1 ps, now spread over
1,098 copies, and data endpoints no worse than -69.3 ps (``u_header.len_hot``).
A setup repair on trial C's tree stopped after 110 iterations at -148.4
ps, still on ``u_merge.u_cg_ctx`` enables. Small clusters therefore pay
only where the R3 gate enables are early.

3. Gate enable trials
=====================

The third RTL change made the four R3 gates (``u_merge.u_cg_ctl``,
``u_cg_beat``, ``u_cg_ctx``, ``u_header.u_cg_class``) open on
``advance_back`` and held their registers while ``r3_repass`` is high.
Its equivalence with r13's RTL was proven by register-paired induction
(``make equiv``: 12,980 pairs proven, 0 unproven; the copy without the
hold on ``r3_beat`` fails on those bits only), and the bench, coverage
and mutants passed at r13's figures. Two trials placed it:

.. table:: Table 3. Gate enable trials after the tree

   =====  ==========================  =======  =============  ============  ===============
   Trial  Flow                        Cells    Before repair  Endpoints     After repair
   =====  ==========================  =======  =============  ============  ===============
   r13    r13's RTL and flow          58,186   -256.5 ps      643, -27.8    -110.5 ps (249
                                                              ns            iterations)
   s5rtl  change 3, r13's flow        59,243   -204.1 ps      1,128, -78.6  -189.8 ps (220
                                                              ns            iterations)
   s5int  change 3, trial C's tree,   59,243   -130.7 ps      1,270, -52.9  -143.4 ps (944
          SRAM targets, full repair                           ns            iterations)
   =====  ==========================  =======  =============  ============  ===============

(Endpoints and their total slack are the repair's own count at its start.)
The enables met, but the re-pass decision now selects 715 hold muxes
behind the R3 window registers, and those paths (``lane_window``,
``u_header.window``) became the worst class and did not repair. The
change was withdrawn (commit ``77f0e1a``). The enables of the R3 gates
need the re-pass decision a stage earlier, which is RTL work on the
header's pass loop.

4. Flow changes kept
====================

These changes are in main and were tried as follows.

.. table:: Table 4. Flow changes and the trials behind them

   ==========================================  ================================================
   Change                                      Trial
   ==========================================  ================================================
   gate copies (96 flops, 80 um) made before   s5b (section 5)
   scan stitching, each chain taking a
   cluster's flops in one run
   SRAM clock pins on the ungated branch       s5b: every macro within 17 ps of its target
   whose arrival meets the macro's target
   (specification table 15), chosen twice
   setup repair over every failing endpoint    s5b; s5int
   after the tree (600 iterations) and after
   global routing (400 iterations)
   ECO stage on the routed database            E (section 6)
   (``flow/eco.tcl``)
   cells counted by origin from the database   r13's databases (section 7)
   at each stage (``flow/cell_count.tcl``)
   clock tree check at SS, TT and FF           r13's final database; its faulty copy fails
   (``make check-clock-tree``)
   ==========================================  ================================================

5. Trial s5b
============

Trial s5b ran the stage scripts of commit ``1c8f91b`` (its ``cts.tcl``
differed by one comment) on r13's netlist from r13's global placement:
gate copies made at stitching with chains ordered by cluster, detailed
placement, the tree with SRAM arrival targets, and the stage's capped
setup repair and hold repair. The stitching made 265 copies of the 30
gates. On the placed database the floorplan and scan targets were met
and the early sign-off checks passed (5 of 5).

.. table:: Table 5. Trial s5b against r13 after the tree stage

   ==================================  ===========  ===========
   Figure (SS, placement parasitics)   r13          s5b
   ==================================  ===========  ===========
   worst setup before repair           -256.5 ps    -170.0 ps
   worst setup after the stage         -112.1 ps    -130.4 ps
   total negative slack after          -24.7 ns     -29.4 ns
   hold after the stage                -15.2 ps     +8.6 ps
   hold endpoints repaired             5,686        3,014
   hold buffers in the database        8,941        4,596
   standard cells after the stage      73,513       69,213
   SRAM clocks off target (SS)         four state   all within
                                       macros, +47  17 ps
                                       to +98 ps
   ==================================  ===========  ===========

Ordering each chain by cluster halved the hold buffers of the stage and
left no hold miss. Setup after the stage is 18 ps worse than r13's, in
the same class: the worst path still runs from ``u_header.window`` to
the enable of ``u_merge.u_cg_ctx.u_icg``, whose clock pin arrives
176 ps before the launching flop's. The capped repair of the worst tenth
ended on that path in both runs. Failing endpoints by class after the
stage:

.. table:: Table 5a. Failing endpoints by class after the tree stage

   =====================  ===============  ===============
   Class                  r13              s5b
   =====================  ===============  ===============
   gate enables           71, -112.1 ps    32, -130.4 ps
   ``lane_window``        105, -91.8 ps    177, -98.8 ps
   header ``len_hot``     80, -97.3 ps     80, -118.1 ps
   header window          72, -89.5 ps     72, -92.5 ps
   other header           107, -76.2 ps    107, -96.7 ps
   R4 registers           48, -42.6 ps     3, -6.0 ps
   descriptor unit        39, -62.3 ps     51, -48.9 ps
   SRAM pins              3, -37.2 ps      5, -40.4 ps
   others                 62               22
   total                  587              549
   =====================  ===============  ===============

Global routing of s5b's tree stage found no overflow, with 800,193 um
of wire (r13: 763,273). On the routed estimates the stage's new setup
repair took the worst slack from -162.5 to -141.5 ps and the failing
endpoints from 887 to 813 in 300 iterations, and its hold repair added
1,021 buffers:

.. table:: Table 5b. Trial s5b against r13 after the global-route stage

   ==================================  ===========  ===========
   Figure (SS, global-route wires)     r13          s5b
   ==================================  ===========  ===========
   worst setup                         -143.5 ps    -141.6 ps
   total negative slack                -44.2 ns     -41.8 ns
   worst hold                          -1.0 ps      -0.3 ps
   hold buffers in the database        10,174       5,617
   standard cells                      74,771       70,272
   ==================================  ===========  ===========

Main's flow therefore reaches global routing with the same setup as
r13's and 4,500 fewer cells, most of them hold buffers. Neither closes
the R3 gate enables, whose cause is in the RTL (finding R13-1) and in
the gate copies' buffer subtrees (table 1, gate lead).

6. ECO on r13's routed database
===============================

``flow/eco.tcl`` ran on r13's routed database at four threads (trial E).
The routed wires were extracted with the platform's rules, and the
repair's first line matched sign-off's figures of r13:

::

       0* | ... |    +0.0% | -134.476 |   -57805.6 |   -23185.6 |    617 | u_merge.u_cg_beat.u_icg_5/ENA
    final | ... |    +0.1% |  -83.767 |   -43595.8 |    -4265.6 |    112 | u_merge.u_cg_beat.u_icg_5/ENA
    [INFO RSZ-0051] Resized 1118 instances: 347 up, 0 up match, 0 down, 771 VT
    [INFO RSZ-0049] Cloned 36 instances.
    [INFO RSZ-0032] Inserted 358 hold buffers.
    ECO: 1381 new or resized cells, 3271 nets to route again

.. table:: Table 6. Repair on r13's routed database, by the repair's own timing

   ==========================  ===========  ===========
   Figure                      Before       After
   ==========================  ===========  ===========
   worst setup at SS           -134.5 ps    -83.8 ps
   failing endpoints           617          112
   total of the endpoints      -23.19 ns    -4.27 ns
   ==========================  ===========  ===========

The repair of every failing endpoint took 1,867 iterations in about 50
minutes. The nets that it changed were timed by wire load models
(EST-0027), so the after column is an estimate until the nets are routed.
The detailed router took 17 minutes for pin access and then reported no
violation at 10% and 20% of its first iteration, 827,522 at 30% and
40%, and 1,816,307 at 90%, more than two hours in (at lowered priority
for its last hour). Routing a changed netlist from a fresh session with
r13's wires in place did not work, so the ECO stage stays out of the
chain to the final database.
A repair in the detailed router's own session, as the stock flow reroutes
after its antenna repair, is the next attempt.

7. Cells by origin
==================

Counted from r13's databases by ``flow/cell_count.tcl``, so that no
repair's own log stands in for the database:

.. table:: Table 7. r13's standard cells by stage

   ==========  ========  ==============
   Stage       Cells     Hold buffers
   ==========  ========  ==============
   placement   61,518    0
   clock tree  73,513    8,941
   global      74,771    10,174
   route
   final       74,771    10,174
   ==========  ========  ==============

The hold repair after r13's tree reported 313 buffers in its closing
line; the database holds 8,941 from that stage.

8. Not run or not checked
=========================

No trial of r14 went through detailed routing from a new placement, so
none has a sign-off verdict; r13 stays the latest sign-off run. Trials
s5rtl and s5int were stopped during their setup repairs, and trial E
during the first iteration of its ECO routing. Trials A to D stopped
before setup repair. The port-register spread of a new tree was not
measured, since no new tree was extracted, and the clock check was not
run on a new tree for the same reason. The CI dry run of commit
``474ad8e`` passed every part (function checks 791 s beside the flow,
early checks 161 s) in about 46 minutes, on a machine shared with trial
s5b's tree stage. The dry run of ``e23c639``, with the machine quiet but
for the end of trial s5b's global routing, passed every part in about 36
minutes (function checks 764 s beside the flow, early checks 146 s).
