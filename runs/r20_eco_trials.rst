.. ==================================================================
.. r20_eco_trials.rst   timing ECO and tree trials beside run r19
.. ==================================================================

r20: timing ECO and tree trials beside run r19
===============================================

Trials beside run r19, each on a database of run r17 or r19, at four
threads and lowered priority, with trial scripts kept outside the
repository unless the table names a committed script. The ECO trials
read r17's routed database (``5_2_route.odb``), extracted it with the
platform's rules as ``flow/eco.tcl`` does, and report the worst setup,
total negative slack and failing endpoints of OpenROAD over those
parasitics at the slow corner and hold at the fast corner. Before any
change those figures equalled r17's sign-off figures (-81.8 ps, 305
endpoints, -6.55 ns; hold -0.56 ps on one endpoint). After a change
they are OpenROAD's, not sign-off's.

1. Timing ECO on the routed database
====================================

.. table:: Table 1. ECO trials on r17's routed database (SS setup, FF hold)

   =====  ===========================================  ==========  =========  =========  =========  ==============================
   Trial  Change                                       Setup       Failing    Total      Hold       Time and notes
   =====  ===========================================  ==========  =========  =========  =========  ==============================
   --     none (r17 sign-off)                          -81.8 ps    305        -6.55 ns   -0.56 ps
   E1     repair by flavour swaps of combinational     -72.7 ps    104        -2.46 ns   -0.56 ps   639 swaps, no other change;
          cells (``-sequence vt_swap -phases                                                        51 min
          LEGACY``), clock cells kept out
   F      19 launching registers of the failing        -80.5 ps    224        -5.03 ns   -0.56 ps   a few minutes; the registers'
          endpoints' worst paths to SLVT                                                            SLVT views loaded for the
                                                                                                    trial
   F      and 280 capturing registers and gate copies  -69.1 ps    188        -3.59 ns   -0.56 ps
          to SLVT
   E3     ``flow/eco.tcl`` of ``2e3fb68``: F's two     see below
          sets, then E1's repair
   E2     hold repair (17 buffers, 3 ps margin) and    --          --         --         +3.2 ps    the detailed router, started
          detailed routing of the 34 changed nets                                        (repair's  on the routed database, was
                                                                                         estimate)  at 10% of its first iteration
                                                                                                    after 10 min 41 s; stopped
   =====  ===========================================  ==========  =========  =========  =========  ==============================

A flavour swap keeps a cell's outline and pins: the kit's LVT, RVT and
SLVT LEFs of a cell differ only in the implant layers of its
obstruction (compared for ``SDFHx4``). So E1, F and E3 change no wire,
and the routed database stays routed. In E1 the repair was first run with
the flavour-swap sequence and every phase: after its swaps it went on
to phases that insert buffers and swap pins, and setup went from -76.8
to -121.1 ps on its wire estimates for the new nets. That attempt was
stopped, and the repair limited to its main phase. Without ``global_route -start_incremental`` around the
swaps, the first swap stopped OpenROAD (signal 11 in the global
router's callback). ``odb`` refuses to swap the master of a
``dont_touch`` instance, so the stage swaps the sequential cells before
it marks the clock cells.

The one hold miss (``u_ctx_ctrl.cap_state[2]`` to ``d_state[2]``, at
FF) runs through ``NAND2x1_ASAP7_75t_R`` and ``OA21x2_ASAP7_75t_R``,
both already in the slowest flavour, from an LVT register: no flavour
swap mends it. A buffer needs routing, and E2 showed the detailed
router on a routed database in a fresh session working through the
whole die in its first iteration (as trial E of run r14 did), so the
ECO stage adds no buffer. The miss is 0.56 ps on one endpoint, with a
10 ps margin in the hold repair after global routing.

2. Tree-stage trials
====================

Trial S ran main's tree stage of ``fe9bb57`` from r17's placed database
with the SLVT sequential views loaded as well. Its setup repair went
step for step as r19's tree stage did (the same worst slack and totals
at every printed iteration up to 140, -118.8 ps), so the repairs leave
sequential cells alone whatever views are loaded. It was stopped there.

Trial L took out the buffer that the tree builder puts between each
gate copy and its leaf buffers (237 of 279 copies have one), so that
the copy drives its leaf buffers itself and its clock pin leads its
registers by one buffer less. In the tree stage the following
``repair_clock_nets`` or ``repair_design`` stopped with ``ORD-2018``
(a pin that is neither an instance nor a block terminal) in three
arrangements: the buffers destroyed at once, destroyed after
``repair_clock_nets``, and destroyed with the register tree trim's own
sequence. The same bypass of three copies on r19's written tree
database in a fresh session passed ``repair_design``. The cause was not
found; the trial gave no timing.

The register-on-trunk check (specification section 10.5, committed in
``2e3fb68``) was run on r19's tree database alone: it moved
``u_core_reset.u_sync.first_stage`` from ``clknet_3_5_0_clk_regs`` to
the leaf net of ``clkbuf_leaf_67_clk_regs`` (8.9 um from that buffer,
68 um from the trunk buffer it left) and ``u_ring_cdc.req_sync`` to the
leaf net of ``clkbuf_leaf_70_clk_regs`` (8.7 um). Its first version
counted the tree builder's dummy loads (``clkload*``, buffers that
drive nothing) as buffers and skipped the nearest leaf; the committed
version leaves them out.

3. Not run
==========

No trial was signed off. E3's figures are OpenROAD's on the ECO's own
extraction; sign-off has not read an ECO database. The tree-stage
changes of ``2e3fb68`` have not run in a tree stage.
