.. ==================================================================
.. r31_clock_slew_eco.rst   clock-pin slew repair tried on r30
.. ==================================================================

r31: clock-pin slew repair tried on run r30's routed database
=============================================================

Run r30's sign-off failed its clocks check on clock-pin slew at TT:
three pins over 60 ps, the worst 112.6 ps at
``u_ctx_ctrl.buf_residue[83]/CLK`` (run record r30, section 5). Run r31
tried a repair as a stage between the timing ECO and the final stage,
on r30's own databases, and stopped in its detailed routing.

1. Stage
========

Commit ``3c50068`` added ``flow/clock_eco.tcl`` as the stage
``5_4_clock_eco`` (``make clock-eco``). It times the timing ECO's
database on that stage's extraction at TT, gives every clock input pin
over 50 ps a BUFx12 halfway between its net's driver and those pins,
driving them alone, legalizes only the new buffers (every other cell
locked), destroys the wires of the split nets, routes them globally in
incremental mode and runs the detailed router on the whole database.

The run was ``make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9
SIGNOFF_ARGS=--record`` with an empty home folder in a clone of
``3c50068`` whose build folder was a copy of r30's; every stage through
the timing ECO was kept by its hash.

2. Result
=========

Nine clock pins on eight nets were over 50 ps at TT (run record r30,
section 5), and the stage placed eight buffers. Four midpoints fell over
the residue macros on the north edge, and the legalizer moved those
buffers 26 to 29 um to the nearest rows at the macros' west and east
sides (x = 26.8 to 27.1 um and 135.8 um).

The detailed router, started on the routed database in the stage's
session, worked through the whole die:

.. table:: Table 1. Detailed routing of r31's stage

   =========  ==========  =======================================================
   Iteration  Markers     Note
   =========  ==========  =======================================================
   0          1,774       32 minutes; 570 metal spacing on M1, 964 on M2, the
                          rest shorts, end-of-line and cut spacing on M2 to M7
   1          1,546       31 minutes; 570 on M1 and 963 on M2 left
   2          --          stopped after four minutes: ``[ERROR DRT-1231] Pin
                          r0_data\[113\]$_DFF_P_/D does not have access point``
   =========  ==========  =======================================================

r30's own detailed routing ended with no marker. The router kept the
M1 and M2 spacing markers from one iteration to the next, and the pin
of the error is on a net that the stage did not touch. Where the
markers lay and why the router met them on r30's clean wires was not
read. Trials E of run r14 and E2 of run r20 saw the router work
through the whole die when started on a routed database too, and the
sign-off tool's notes on closing (section asap7, at 20,000 cells and
more) name DRT-1231 in such a session and its workaround: destroy the
reported nets' wires as well and route again.
At 31 minutes an iteration with no sign of convergence, the run was
not started again in this session.

3. Where it stands
==================

The stage is not part of the flow: main's ``flow/pnr.mk`` and
``flow/final.tcl`` are again those of r30, and the scripts stay in the
tree outside the build and CI (they run at ``3c50068``). The clock-pin
slew failure of r30 stands. A repair that needs no detailed routing on
the routed database would act before it: in the tree stage, where the
leaf clusters are formed, or after global routing on its parasitics.
