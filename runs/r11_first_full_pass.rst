.. ==================================================================
.. r11_first_full_pass.rst   first pass to GDS and full sign-off
.. ==================================================================

r11: first pass to GDS and full sign-off
========================================

The first run of every stage to GDS, on the frozen RTL (commit
``c9dd937``: the prefix AND in descriptor select and the R3 input slot's
clock gate enable, both called for by r10 and the first r11 attempt) with
the outline fixed at 187.920 x 207.360 um. The flow ran at eight threads
in the working tree; each stage's inputs are hashed into its stamp.

1. Stages
=========

.. table:: Table 1. Stages of r11

   =================  ========================================================
   Stage              Result
   =================  ========================================================
   synthesis          56,937 cells, 7,866.8 um2; starting utilization 45.81%
   scan swap          11,813 flops to SDFH, 12 synchronizer flops kept plain
   scan stitch        chains of 1,477 flops (chain 6: 1,474), chain 7 with 300
                      ``ring_clk`` flops, the lockup latch and 1,177 ``clk`` flops
   placement          -92.9 ps, total -26.9 ns (ideal clocks, estimated wires)
   clock tree         259 clock gate copies (clusters of up to 96 flops), nine
                      SRAM clock buffers; setup -333.0 ps, total -114.3 ns;
                      hold -74.0 ps (both corners)
   global route       no overflow (22.3% of resources); setup -372.4 ps,
                      total -164.0 ns; hold -82.5 ps
   =================  ========================================================

Setup and hold repair after the tree were stopped when they showed no
progress (setup: worst tenth of 1,362 endpoints, 12 minutes in its first
pass; hold: 5,244 endpoints, 10 minutes), and the first pass went on
with electrical repair only (``flow/cts.tcl``).

Detailed routing ran on M2 to M7 and ended its first iteration after 59
minutes with these markers, most of them on M2:

::

    [INFO DRT-0199]   Number of violations = 23686.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   1492      0    229      0    126      0     16
    Metal Spacing       62      0    558      0   1399      0    397      0    120
    Recheck             22      0   3303      0   1981      0    548      0    104
    Short                0      1   2170     53    541     10    389     29    198
    eolKeepOut           0      0   7971      0    874      0    521      0     51
    Total wire length = 608102 um.
    Total wire length on LAYER M7 = 2181 um.

Its second iteration covered a tenth of the block in ten minutes, so the
router would not have ended within the session, and the run stopped
there: no final database, no GDS and no complete sign-off run came out of
r11. The sign-off checks that need only the netlist and placement were run
on the global-route database (``5_1_grt.odb``), whose netlist is the final
one less the fillers, through a copy of the configuration that names it.

2. Sign-off checks on the global-route database
===============================================

::

    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 55 s
    FAIL  structure    6 of 7 items passed, 60 s
            fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": m_rec_mask[15], m_rec_mask[23], m_rec_mask[7]
    FAIL  grid         6 of 7 items passed, 67 s
            fail pins: 23256 supply pins are on no net of their kind (global_connect ties cells that were added late): ...
    PASS  macros       15 of 15 items passed, 94 s
    PASS  crossings    6 of 6 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  gatesim      24 of 24 items passed, 453 s
    FAIL  rtl          3 of 6 items passed, 1646 s
            fail outputs: 3 of 271 outputs differ from the RTL: m_rec_mask[7], m_rec_mask[15], m_rec_mask[23]
            fail registers: 11 of 11979 registers' next states differ from the RTL: u_header.hist_len_ok[0], ...

The project's own checks on the same database: ``check_floorplan.tcl``
met every target (outline 1.1011, starting utilization 45.81%, pins,
macros, channels, 1,002 reserved M7 tracks free, eight chains traced from
port to port, lengths 1,474 to 1,477); ``check_cells.tcl`` passed with
SLVT at 8.9% of 63,638 cells; the scan shift simulation of its netlist
gave SCAN SHIFT PASS on all eight chains (Icarus, 249 s).

3. Closure plan
===============

Each failing or unreached item by class, with its figure and the next
step. Timing figures are from the global-route database at SS for setup
and FF for hold (estimated wires, propagated clocks, 5% OCV, typical-only
macro views), so they are estimates.

.. table:: Table 2. Misses of r11 by class

   ===========  =====================================================  ==========================================================
   Class        Miss                                                   Next step
   ===========  =====================================================  ==========================================================
   Setup        clock gate enables from ``advance_r3`` (R3 history,    give the R3 gates an enable that does not wait for the
                beat, context and control gates, header class and      re-pass decision, as the R3 input slot now has; copies
                history gates), the R6 gate and the egress slot        under the gated flops' own leaves instead of one subtree
                gates: up to -372 ps; copies arrive 100 to 160 ps      level above them
                before their flops
   Setup        egress slot registers, 394 endpoints to -257 ps        read the paths after the gate change
   Setup        lane byte select to ``m_rec_chunk``, to -145 ps        one-hot selects registered in R5
   Setup        R3 header loop (``r2_hit`` to ``u_header.window`` and  start positions computed for every context candidate
                ``last_pos``), to -139 ps                              before the R2 mux
   Hold         stream inputs at FF, -82.5 ps; scan inputs behind      hold repair once setup is near, with scan_en's own paths
                skewed gate copies, -74 ps; 5,244 endpoints            left out; it made no progress at -333 ps of setup
   Electrical   SE pins of the 259 clock gate copies, slew to 774 ps   repair_design with scan_en's case value lifted, as at
                (limit 320)                                            placement
   Grid         23,256 supply pins of repair buffers on no net         global_connect after each repair (the final stage has it)
                before the final stage
   Structure    ``m_rec_mask`` bit 7 of each lane constant             listed under [[allow]] (always 1 by the specification)
   RTL          the same three outputs, and 11 registers of the        find whether the differing next states are reachable;
                header (``len_ok``, ``tmpl_ok`` and their histories)   gatesim and equivalence with the synthesized netlist pass
   Routing      23,686 markers after the first iteration, mostly M2    global-route adjustment on M2 raised from 0.25, and the
                end-of-line and spacing                                 router's progress judged at global route first
   Not reached  corners, parasitics, slack, clocks, routing, antenna,  the next pass, from a routed database
                power, IR, DRC, LVS, record
   ===========  =====================================================  ==========================================================

4. Fixes after the run
======================

Two of the misses above were mended in the scripts after r11 and tried on
r11's placed database through global routing (clock tree and global-route
stages in a scratch folder): ``repair_design`` now runs with
``scan_en``'s case value lifted after the tree and after global routing,
as at placement, and every stage that adds cells runs ``global_connect``.
That trial ended global routing without overflow at -382.3 ps of setup and
-82.9 ps of hold (r11: -372.4 and -82.5), with no slew or capacitance
violator in its report and no supply pin left off its net. It did not go
on to detailed routing, so the figures of sections 1 to 3 stand for r11.
