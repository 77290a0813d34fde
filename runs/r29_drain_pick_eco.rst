.. ==================================================================
.. r29_drain_pick_eco.rst   drain pick repair carried in by ECO
.. ==================================================================

r29: drain pick repair, carried into run r28's layout by a functional ECO
=========================================================================

With every fetch and write-back in one bank, one-beat segments that
return in turn to six flows were accepted at 42 to 46% of offered cycles
against the 50% of the statement of work (review item B-1). Each bank
picks the entry to drain one cycle ahead. The pick left out entries
whose flow had a fetch in R1 or R2 in the picking cycle, and the write
dropped it when the flow's fetch had moved from R0 into R1 at that
edge, so a full-buffer hold could drain nothing and last two cycles.
Run r29 carries the repair into run r28's global-route database, which
already holds the header stage mend, by a functional ECO, and takes it
through detailed routing, the views and sign-off. Run r30 lays the
same RTL out from synthesis.

1. Changes
==========

.. table:: Table 1. Commits of run r29

   ===========  ================================================================
   Commit       Change
   ===========  ================================================================
   ``75cc201``  the pick leaves out the entries whose flow will have a fetch
                in R1 or R2 in the write's cycle (R0 and R1 when the front
                advances, R1 and R2 when it holds); the assertion
                ``hold_lasts_one_cycle``; the bench's ``one_bank`` run
                measures distinct and returning flows as phases of their
                own, and fails on two refused offered cycles in a row
   ``0476fb6``  both picks are formed and the front's advance selects
                between them at the registers; the write drops its own
                compare of R1 and R2; the functional ECO stage
                (``flow/func_eco.tcl``, ``flow/func_eco_cones.tcl``)
   ``1fe6715``  the ECO stage's path report after ``write_db`` (section 2)
   ===========  ================================================================

The returning phase of the ``one_bank`` run (seed 2) on the RTL before
``75cc201`` and on ``0476fb6``:

.. table:: Table 2. One-bank run, seed 2

   =========================  ===================  ===================
   Figure                     before ``75cc201``   ``0476fb6``
   =========================  ===================  ===================
   distinct flows             50.87%               50.87%
   returning flows            44.07%               51.71%
   longest refused run        2 cycles             1 cycle
   verdict                    BENCH FAIL           BENCH PASS
   =========================  ===================  ===================

``make one-bank-return`` (returning flows only) gives 51.82, 52.01, 51.74
and 51.90% at seeds 1 to 4 on both commits, and 51.99, 51.89, 51.86 and
51.82% at LANES = 5 (the DUT's and the model's default set to 5 in a copy
outside the repository), where the ``one_bank`` run gives 50.87% and
52.32% with a longest refused run of one cycle. ``make equiv`` against ``75cc201`` proves 12,980
register pairs of ``0476fb6`` and leaves none unproven, so the late
select and the write without its compare change no register's next
state. Sign-off's bench check passes its 12 runs on ``0476fb6``
(``bench_min_beat_rate_pct`` 50.88, the distinct-flow phase).

2. Functional ECO
=================

No tool computes a functional patch, so ``flow/func_eco.tcl`` takes the
fan-in cones of the changed registers (``pick_q``, ``wr_addr``,
``buf_valid``, ``wb_block``, ``r2_hit``) and of the context macros'
``ce_in`` and ``we_in`` pins from the synthesized netlist of
``0476fb6``, builds them beside the old logic of r28's global-route
database, moves the data pins to them and removes the old gates that
then drive nothing. Register names are the same in both netlists, so the
cones meet the layout at register pins. The new cells start at the
centre of their connections and are legalized, the block is routed
globally again, and a setup repair of 40 iterations on the worst
endpoint, repair_design and hold repair follow. The stage ran as
``make signoff ... FUNC_ECO_BASE=build/pnr/5_1_grt.odb`` in a clone of
``0476fb6`` whose build folder held r28's databases through global
routing.

.. table:: Table 3. Functional ECO on r28's global-route database

   ===================================  ==================================
   Figure                               r29
   ===================================  ==================================
   cone cells added                     1,011 (73 pins, 159 cone inputs)
   old cells removed                    730
   setup after global routing           -423.0 ps, -27.9 ns, 466 endpoints
   setup after 40 repair iterations     -102.8 ps, -13.2 ns, 428 endpoints
   hold after hold repair               +10.01 ps (margin 10)
   written database                     -105.6 ps, -13.5 ns, 429
                                        endpoints; hold +4.37 ps
   standard cells                       74,394 (r28: 73,852)
   ===================================  ==================================

r28's global-route database stood at -83.9 ps and -8.87 ns. The cones
come from synthesis without wires or sizing, and their worst paths
(``wr_addr`` of bank 1, -105.6 ps) ran the drain loop through 21 gates
from ``r0_valid``: 785 ps at synthesis against 739 ps for the old loop,
which r28's stages had taken to +98.3 ps. The new global routing also
moved the R3 gate enables from -83 to -103 ps. Two earlier forms of the
ECO, without setup repair, were tried on the RTL of ``75cc201`` (48
registers, -237.1 ps) and on the late select before the write lost its
compare (-375.6 ps); the compare was five of the drain loop's gates.

The stage's last step, a path report after ``write_db``, stopped with
STA-0511 at ``0476fb6``, so make wrote no stamp. Commit ``1fe6715``
mends the report alone; the database was kept and its stamp written for
the mended script, and the path report was made in a separate session on
the same database.

3. Detailed routing
===================

Detailed routing started at 04:28 with the same settings as r25
(``DRT_THREADS=14 DRT_END_ITER=9``), beside run r30's global routing and
a clean-checkout test run. Its marker counts fell slowly:

.. table:: Table 4. Detailed routing of r29 and r30

   =========  ===========  ===========
   Iteration  r29          r30
   =========  ===========  ===========
   0          23,413       21,277
   1          4,284        2,136
   2          3,303        1,357
   3          1,215        22
   4          1,012        4
   5          910          7
   6          806          2
   7          776          0
   =========  ===========  ===========

In its ninth iteration, at 07:49, the kernel stopped the router for want
of memory (26.5 GB resident, with the two other runs on the same 47 GB
machine), so r29 has no routed database, views or sign-off. Where its
remaining markers lay was not read. r30, placed from synthesis, routed
clean in its eighth iteration. r29
was not started again: r30 lays out the same RTL from synthesis and is
the layout of record for it (run record r30).

The ECO stage and its scripts stay in the tree, outside ``make`` and CI:
``make func-eco`` with ``FUNC_ECO_BASE`` set runs them at commit
``1fe6715`` on run r28's global-route database (r28's layout of commit
``6d64496``).
