.. ==================================================================
.. r10_first_clock_tree.rst   first clock tree, stopped in repair
.. ==================================================================

r10: first clock tree, stopped in repair
========================================

First run through the new stages: scan chains stitched by location after
global placement (``flow/scan_stitch.tcl``) and the clock tree
(``flow/cts.tcl``, first version: the tree builder's own handling of the
29 RTL clock gates, SRAM clock pins hung on the nearest register leaf).
The RTL was that of commit ``5350f7e``. The scan stitch gave eight chains
(1,400 flops, chain 7 with 300 ``ring_clk`` flops, a lockup latch and
1,100 ``clk`` flops), and ``check_floorplan.tcl`` traced every chain from
``scan_in`` to ``scan_out``. Detailed placement closed at -19.8 ps (one
scan path from the lockup latch, timed as a synchronous ``ring_clk`` to
``clk`` path) with the R3 header loop at -5.6 ps.

After the tree, setup repair began at:

::

    Repairing 1329 out of 1329 (100.00%) violating endpoints...
       0* | ... | -345.991 | -166244.5 | -65388.3 | 1329 | u_desc.u_cg_r6.u_icg/ENA

and had not finished its first pass after 20 minutes, so the run was
stopped. Two causes were read from the tree and the paths:

- Each clock gate sat at the top of its own subtree (up to 790 flops), so
  its clock pin arrived 150 to 200 ps before the flops that launch its
  enable, and every gating check lost that much.
- The R6 clock gate's enable came through a chain of twelve AO21 gates,
  the serial prefix AND of the field reach in descriptor select.

The SRAM pins hung on register leaves up to 159 um from their drivers,
because the ungated flops are far from the north macro row.

Fixes that followed: the field reach became a four-level prefix AND
(commit ``6516379``); the clock gates are cloned before the tree, one
copy for each cluster of flops; the SRAMs hang on the nearest clock gate
or register leaf through a buffer of their own; the lockup latch path
takes the crossing bound in functional mode. Trials of the clone cluster
size on this placement, with the tree alone and ``repair_design``:

.. table:: Table 1. Clock gate clusters on the r10 placement

   ====================  ======  ====================  =============================
   Clusters              Copies  Worst setup (ps)      Worst endpoint
   ====================  ======  ====================  =============================
   none (tree builder)   0       -346 (before repair)  ``u_desc.u_cg_r6.u_icg/ENA``
   20 flops, 40 um       851     -332                  ``u_merge.u_cg_skid`` copies
   96 flops, 80 um       256     -297                  ``u_desc.u_cg_r6`` copies
   ====================  ======  ====================  =============================

With clusters of 20 the R3 input slot's enable (``skid_load``) reached its
copies through eight buffers; clusters of 96 keep the subtree under each
copy one or two buffers deep and were kept. Both trials ran on the RTL
before the prefix AND fix, so the R6 figures there are not the current
design's.
