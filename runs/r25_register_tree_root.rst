.. ==================================================================
.. r25_register_tree_root.rst   register tree root on the R3 branch's trunk
.. ==================================================================

r25: the ungated registers' tree driven from the R3 branch's trunk
==================================================================

Run r24's sign-off (``r24_r3_clock_branch.rst``, section 8) left 76
failing endpoints, all but two on paths from the header's pass state
(``len_hot``). Two causes were read from its worst paths:

- Paths from the pass state into ungated registers (``pass_first``
  -28.3 ps, ``r3_valid`` -23.2, ``skid_full`` -20.9, ``hist_load``,
  seven ``r4_next_*``) had a common-path credit of 0.0 ps. The tree
  builder drives the ungated registers' tree from the clock port
  through a chain of seven single-load delay buffers
  (``delaybuf_91_clk`` to ``delaybuf_97_clk``, then
  ``clkbuf_0_clk_regs``), so their clock and every gated register's part
  at the port. On r24's ECO database with its extraction, the chain
  brought the clock to ``clkbuf_0_clk_regs`` at 249.3 ps, and the net
  that feeds the R3 branch (``clknet_3_3__leaf_clk``, 30 um from that
  buffer) carried it at 243.6 ps late and 215.7 ps early: hung there,
  those paths would get about 28 ps of credit.
- The worst path (-40.4 ps) ends at ``u_merge.u_cg_ctx.u_icg_3``, alone
  on its quarter's branch buffer, whose clock pin came 10.9 ps before
  the pass state's copy on a buffer with four copies: trial D of run r24.

1. Change
=========

Both go into the tree stage (``flow/cts.tcl``), from r21's placement as
in r24:

- After the R3 branch is built, the ungated tree's root buffer is driven
  from the deepest net on the trunk above the branch (its source net or
  one above it) whose driver's output comes no later than the chain
  brought the clock to the root, and the chain, left without loads, is
  taken out. The ungated registers then come at about the same time as
  before.
- The two pass-state copies hang on a fifth buffer of the branch root,
  the other 14 copies on one buffer for each quarter of their area
  (trial D of run r24).

The tree stage was run by ``make global-route THREADS=6`` in a clone of
``2369b93`` with the change, its build folder seeded with r21's
databases through detailed placement (the same scripts and netlist).

::

    R3 branch: 2 copies on clkbuf_r3_sub_pass
    R3 branch: from clknet_3_3__leaf_clk, 1 chain buffers and the root, copies' registers median 475.4 ps against 469.4
    Register tree root: clkbuf_0_clk_regs at 280.8 ps (chain from the port), driven now from clknet_3_3__leaf_clk (driver output 274.8 ps, 30.3 um away)
    Register tree root: 7 chain buffers removed; ungated median 441.2 -> 442.2 ps, gated median 446.9 -> 442.4 ps, R3 copies' registers 476.3 ps

The gated registers' median came 4.5 ps earlier, since the clock port no
longer drives the chain's first buffer.

2. Before the tree stage's repair
=================================

.. table:: Table 1. Before the repair (placement parasitics, SS; trial D of run r24 is the same but for the register tree's root)

   ===================  =================  =================
   Class                r24 trial D        r25
   ===================  =================  =================
   R3 gate enables      -85.9 ps (14)      -85.9 ps (14)
   ``len_hot``          -20.3 ps (75)      -20.3 ps (74)
   header, other        -51.1 ps (75)      -22.9 ps (28)
   R3 window            -24.2 ps (39)      -11.5 ps (7)
   other gate enables   -153.9 ps (54)     -153.9 ps (51)
   descriptor unit      -58.8 ps (81)      -28.5 ps (59)
   context control      -24.4 ps (20)      -3.1 ps (1)
   R4 registers         -39.1 ps (51)      -44.8 ps (66)
   others               -79.8 ps (14)      -85.5 ps (12)
   failing, total       423, -9.63 ns      312, -7.10 ns
   ===================  =================  =================

The loop's own classes (R3 gate enables, ``len_hot``) are unchanged, as
they should be: both ends hang on the R3 branch. The classes that cross
between gated and ungated registers gained up to 30 ps; the R4
registers lost 5.7 ps. Why the R4 registers lost was not analysed.

3. Tree stage
=============

The stage took 3,284 s at six threads. Its setup repair went from
-153.9 to -56.1 ps (1,384 swaps to faster flavours, 44 buffers), and the
hold repair added 5,241 buffers::

    final | 3 | 1384 | 44 | 2 | 27 | +0.0% | -56.089 | -25285.4 | -1584.9 | 138 | u_merge.u_cg_ctx.u_icg_3/ENA
    Cells after cts: 70296, hold buffers 5241
    worst slack max -56.6
    worst slack min 9.0

.. table:: Table 2. After the tree stage (placement parasitics, SS; classes counted from OpenROAD's failing endpoints)

   ===================  =================  =================
   Class                r24 (B)            r25
   ===================  =================  =================
   R3 gate enables      -65.3 ps (14)      -56.6 ps (14)
   ``len_hot``          -28.7 ps (79)      -18.3 ps (64)
   header, other        -25.8 ps (68)      -20.9 ps (12)
   R3 window            -17.5 ps (23)      -7.8 ps (6)
   other gate enables   -26.8 ps (3)       -41.5 ps (8)
   descriptor unit      -26.0 ps (31)      -20.1 ps (24)
   context control      -22.7 ps (22)      -3.1 ps (1)
   R4 registers         -28.1 ps (24)      -17.5 ps (14)
   others               -31.9 ps (6)       -24.3 ps (4)
   worst, failing       -65.3 ps, 270      -56.6 ps, 147
   total                -3.58 ns           -1.74 ns
   hold (stage)         +7.9 ps            +9.0 ps
   cells                70,485             70,296
   ===================  =================  =================

Every class but the other gate enables gained. Their worst,
``u_egress.g_slot[1].u_cg_slot.u_icg_3`` (-41.5 ps), is a path from the
input ``m_rec_ready`` to an early gate clock; in r24 the same kind of
path missed by 6.4 ps at sign-off. The worst R3 gate enable is still
``u_merge.u_cg_ctx.u_icg_3``, whose clock pin came at 386.9 ps at the
branch step against the pass state's copies' 384.6 ps.

4. Global routing
=================

``make global-route THREADS=6`` went on through main's global-route
stage in 5,703 s. No layer overflowed (804,849 um of global routes). The
stage's setup repair (300 iterations on the worst tenth) went from
-106.5 ps (``r4_residue[21]``, repaired within the first 30 iterations)
to -65.3 ps, against -91.5 to -76.3 ps in r24::

    0*    | ... | -106.485 |   -40303.2 |   -15044.1 |    613 | r4_residue\[21\]$_DFF_P_/D
    final | ... |  -65.347 |   -33306.5 |    -4236.5 |    242 | u_merge.u_cg_ctx.u_icg_3/ENA
    Cells after global_route: 71606, hold buffers 6477
    worst slack max -64.5
    worst slack min 6.0

.. table:: Table 3. After global routing (global-route parasitics; setup at SS, hold at FF)

   ===========================  ======================  ======================
   Figure                       r24                     r25
   ===========================  ======================  ======================
   setup, worst                 -76.4 ps                -64.5 ps
   setup, total                 -6.33 ns                -4.29 ns
   worst endpoint               ``u_cg_ctx.u_icg_3``    ``u_cg_ctx.u_icg_3``
   hold, worst                  +2.1 ps                 +6.0 ps
   overflow                     0                       0
   cells (hold buffers)         71,958 (6,814)          71,606 (6,477)
   ===========================  ======================  ======================

The five worst endpoints are R3 gate enables (-64.5 to -56.4 ps). From
global routing to sign-off r24 gained 36.0 ps and r21 48.8 ps.

After the global-route stage the run went on in the same clone, brought
to main's head ``db87ea8`` (the same ``flow/cts.tcl``; ``make`` reported
every stage through global routing unchanged), as::

    make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9 SIGNOFF_ARGS=--record

with an empty home folder.

5. Not run or not checked
=========================

This record gives the tree and global-route stages only; detailed
routing, the ECO stage and sign-off of r25 had not ended when it was
written. The figures are OpenROAD's on estimated parasitics, and the
project's clock tree check was not run (it reads a final database).
