.. ==================================================================
.. README.rst   run table and records
.. ==================================================================

==================
Ozieri-HFE runs
==================

1. Run table
============

Each run below decided something. Timing is setup at the slow corner (SS,
0.63 V, 100 C) with the functional constraints: 5% OCV, 27 ps uncertainty
and the 10% derate on the typical-only macro views, so every slack here is
an estimate. Synthesis figures use ideal clocks and no wires. Placement
figures use wire parasitics estimated from placement and ideal clocks.
Hold, overflow and DRC count are given only where the stage measures them.

.. table:: Table 1. Runs

   =====  ===============  =========  ==========  ===========  ========  ========  ======  ==============  =======================================
   Run    Stage reached    LANES      WNS (ps)    TNS (ns)     Hold      Overflow  DRC     Cells / area    Record
   =====  ===============  =========  ==========  ===========  ========  ========  ======  ==============  =======================================
   r01    synthesis        4          -991.3      -2452.2      --        --        --      78,916 / 9,842  ``r01_first_synthesis.rst``
   r02    synthesis        4          -226.9      -31.6        -13.6     --        --      55,955 / 7,574  ``r02_second_synthesis.rst``
   r03    detailed place   4          -170.8      -175.5       --        0 (est.)  --      60,350 / 9,003  ``r03_first_placement.rst``
   r04    synthesis        4          -73.6       -5.5         -13.6     --        --      60,682 / --     ``r04_timing_pass.rst``
   r05    synthesis        3 and 4    --          --           --        --        --      58,084 (L=3)    ``r05_lane_count.rst``
   r06    detailed place   3          -9.3        -0.196       --        0         --      62,902 / 9,512  ``r06_placement.rst``
   r07    detailed place   3          -84.7       -14.7        --        0         --      62,219 / 9,407  ``r07_ci_placement.rst``
   r08    detailed place   3          -9.3        -0.196       --        0         --      62,902 / 9,512  ``r08_placement.rst``
   r09    detailed place   3          -7.6        -0.069       --        0         --      61,830 / 9,412  ``r09_ci_placement.rst``
   r10    clock tree       3          -346.0      -166.2       --        --        --      --              ``r10_first_clock_tree.rst``
   r11    global route     3          -372.4      -164.0       -82.5     0         23,686  63,638 / 9,900  ``r11_first_full_pass.rst``
   r12    sign-off         3          -336.4      -109.9       -72.1     0         1,386   63,647 / 9,903  ``r12_first_signoff_run.rst``
   r13    global route     3          -143.5      -44.2        -1.0      0         --      --              this table
   =====  ===============  =========  ==========  ===========  ========  ========  ======  ==============  =======================================

Cells are standard-cell instances without the nine macros, and area is
standard-cell area in um2. From r10 on, timing uses propagated clocks;
r10's figures are from the start of its setup repair, and r11's from the
global-route database (hold at FF). r11's DRC count is the detailed
router's marker count after its first iteration, where the run stopped.
r12's figures are sign-off's, on extracted parasitics (hold at SS, the
worst corner), and its DRC count is the router checker's marker count in
the sign-off routing check after two router iterations. The layout
picture of r11's placement is ``place.png`` and that of r12's final
database is ``final.png``. ``signoff.csv`` holds r12's main figures,
written by ``signoff run signoff/hfe.toml --record``; the sign-off
check ``record`` compares later runs with it.

r13 is a clean clone of commit ``ec2d7db``: the second RTL change after
the freeze and the flow's port buffers with setup and hold repair after
the tree. Its figures are from the global-route stage (hold at the worst
corner of the two that the flow loads, on routing estimates); after the
tree they were -112.1 ps, -24.7 ns and -15.2 ps of hold. Its detailed
routing was still running when this row was written.
