.. ==================================================================
.. r28_residue_fields_and_early_models.rst   header stage mend and early models
.. ==================================================================

r28: header stage mend, early Liberty models, new layout
========================================================

Two repairs changed a block that was already laid out. A class write
that moves a flow's type byte or length field to a position that an
earlier beat has already brought in places it in the residue part of
the next window (specification section 2.4, review item F-1). The header
stage looked for the type byte among the beat's own bytes only, and a
header pass stored a next start before the beat zero-extended, 512
bytes off. The hand-off Liberty models held the late clock-to-output
table only, so output hold at the top level was optimistic, and the
model check printed output hold without judging it (review item V-2).
Run r28 lays the block out again with both.

1. Changes
==========

.. table:: Table 1. Commits of run r28

   ===========  ================================================================
   Commit       Change
   ===========  ================================================================
   ``8a93431``  the type byte is kept as a window index (beat position + 16)
                like the first length byte, with the offset folded into the
                adds where positions are loaded, so the R3 pass loop gains no
                add; the header pass sign-extends the next start
   ``a79f56a``  two directed cases at the start of the bench's ``passes`` run
                (type byte and length field moved to byte 20 between beats 1
                and 2)
   ``d80bcd6``  an early model at each corner beside the late one; the model
                check judges output hold; a second faulty copy
   ``d1d27fd``  the tree and global-route stages hold the clock gates'
                masters by dont_use during the setup repair (section 3)
   ``6d64496``  the global-route stage's setup repair cap moves from 300 to
                301 iterations (section 4)
   ===========  ================================================================

The directed cases fail on the RTL before ``8a93431`` and pass on it::

    BENCH FAIL: type byte case, beat 2: 0 records of flow 77, expected 4 (fields 0, 1, 2, 3 ending at stream bytes 32, 34, 36, 38)
    BENCH FAIL: length case, beat 3: 0 records of flow 77, expected 2 (fields 2, 3 ending at stream bytes 61, 63)
    BENCH FAIL: 2 mismatches in the residue cases

The other eleven runs pass on both. By hand at LANES = 5 (the DUT's and
the model's default set to 5 in a copy outside the repository) the
``passes`` run gives the same three lines on the old header stage and
passes on the new one. ``make equiv`` against run r13's RTL proves
12,958 register pairs and leaves 13 unproven, all in the logic that
``8a93431`` changed: the header start's bits 9 to 12, ``tmpl_ok``, the
template macro's address and the R4 template-known bits. Its reference
is now ``8a93431`` (12,980 pairs proven, and its faulty copy fails).

Function checks at ``d1d27fd`` (CI's ``make test`` from a clean clone
with an empty home folder): bench 12 of 12 runs, lines 100%, branches
99.7%, mutants 27 of 30 and 17 of 20 in control logic, equal to r25's.

2. Synthesis and placement
==========================

The run was started as::

    make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9 SIGNOFF_ARGS=--record

in a clone of ``8a93431`` with an empty home folder and an empty build
folder, so every stage ran from synthesis. Everything else is main's
flow of r26 (south pins clear of the macros).

.. table:: Table 2. Synthesis and placement of r28 against r26

   ============================  ==============  ==============
   Figure                        r26             r28
   ============================  ==============  ==============
   synthesized cells             58,536          59,260
   starting utilization          46.32%          46.48%
   worst setup after placement   -8.0 ps         +0.4 ps
   wire length (HPWL, legal)     564,400 um      566,951 um
   ============================  ==============  ==============

The header stage's type byte select grew from 64 to 80 bytes, and the
placement met setup with placement parasitics and ideal clocks.

3. Tree stage
=============

The first tree stage stopped in its setup repair, 20 minutes in::

    [ERROR ODB-0370] Attempt to disconnect term ENA of dont_touch instance u_ctx_ctrl.g_entry\[2\].u_cg_entry.u_icg_13
    Error: cts.tcl, 826 ODB-0370

The stage marked every clock gate dont_touch, so that the repair would
not resize or swap the gates, and one of the repair's buffering moves
tried to move a gate's enable pin to a new net, which OpenROAD refuses
with an error instead of skipping the move. Runs r15 to r27 never met
that move. Since ``d1d27fd`` the gates keep their masters because every
ICG master is dont_use while the repair runs (``flow/clock_gates.tcl``),
and the clock buffers stay dont_touch. The same holds in the
global-route stage. The run was started again with the same command in
the clone, moved to ``d1d27fd``; the stages through detailed placement
were kept by their hashes.

The tree stage then took 3,161 s at twelve threads::

    Register tree root: clkbuf_0_clk_regs at 285.5 ps (chain from the port), driven now from clknet_2_1_0_clk (driver output 213.0 ps, 23.8 um away)
    Register tree root: 8 chain buffers removed; ungated median 446.0 -> 381.4 ps, gated median 437.5 -> 437.3 ps, R3 copies' registers 469.0 ps
    [INFO RSZ-0051] Resized 1844 instances: 105 up, 0 up match, 0 down, 1739 VT
    Cells after cts: 72153, hold buffers 5955
    worst slack max -87.7
    worst slack min 8.3

The setup repair went from -138.8 to -87.6 ps (153 failing endpoints
left, the worst the enable of ``u_merge.u_cg_ctx.u_icg``). On this
placement the register tree's new root (specification section 10.5)
came 72 ps before the chain it replaces, so the ungated registers'
median moved 64.6 ps earlier and stands 56 ps before the gated
registers', where r25's moved by 1 ps. The stage also added 5,955 hold
buffers (r26: 4,614). Both were left as the flow made them, since this
run repeats the flow on the mended RTL.

4. Global-route stage
=====================

The first global-route stage stopped after 75 minutes, at the setup
repair's cap of 300 iterations (worst slack -83.1 ps there)::

      300* |      12 |     205 |       43 |      1 |    47 |    +0.0% |  -83.085 |   -49957.4 |   -13251.3 |    535 | u_merge.u_cg_ctx.u_icg_1/ENA
    ...stl_stack.h:232: std::stack<...odb::dbJournal*...>::top(): Assertion failed
    Signal 6 received
     6# odb::dbDatabase::commitEco(odb::dbBlock*)
     7# rsz::Resizer::journalEnd()
     8# rsz::RepairSetup::repairSetup_Legacy(...)

In the resizer's legacy loop an improving pass that is its endpoint's
last (the tenth here) ends the move journal without opening another,
and the cap check after it ends the journal again. Every other way of
closing the journal leaves the loop before that check, so iteration 300
was such a pass. The repair is deterministic at a fixed thread count,
so on the same tree database iteration 301 is the first pass of the
next endpoint, whose journal is open. Commit ``6d64496`` sets the cap
to 301, and the run was started again at that commit with the tree
stage kept. A later database can meet the same error at another cap.

5. Early models tried before routing
====================================

The model check was run by hand on two of r28's databases before the
hand-off database exists: the detailed-placement database and the tree
stage's, each with parasitics from ``estimate_parasitics -placement
-spef_file`` in place of the extracted SPEF, as::

    make check-views-model check-views-model-bad FINAL_ODB=... VIEWS=... VIEWS_WORK=...

.. table:: Table 3. Model check on r28's databases before routing (estimated parasitics)

   ==================  ==========================  ==========================
   Figure              detailed placement          tree stage
   ==================  ==========================  ==========================
   model check, SS     setup 0.47 ps, hold 0.44    setup 0.50 ps, hold 0.47
                       ps; PASS                    ps; PASS
   model check, TT     0.47, 0.43 ps; PASS         0.50, 0.47 ps; PASS
   model check, FF     0.47, 0.45 ps; PASS         0.51, 0.47 ps; PASS
   largest early       --                          -263.6, -200.1 and -162.4
   shift, SS/TT/FF                                 ps (276 arcs, none left
                                                   at the late delay)
   moved setup arc     FAIL, ``s_axis_tvalid``     FAIL, ``s_axis_tvalid``
                       setup 30.00 ps              setup 30.01 ps
   moved early arc     FAIL, ``s_axis_tready``     FAIL, ``s_axis_tready``
                       hold 29.78 ps               hold 29.74 ps
   ==================  ==========================  ==========================

Each difference counts 891 items (every port, setup and hold, outputs
included, but the clock and reset pins). On the tree stage's database
the flat block's hold slack at ``s_axis_tready`` is 469.08 ps at SS and
the model pair's 468.82 ps. The early shift is the amount by which a
late model alone, read as the min library, would have overstated output
hold: up to 263.6 ps at SS on this database. These trials are not the
hand-off check, which runs on the routed database with its extraction.
