.. ==================================================================
.. r16_buffering_and_gate_trials.rst   placement buffering, gate copy
..                                     and repair trials
.. ==================================================================

r16: buffering, gate copy and repair trials
===========================================

Run r13 missed setup at SS in ``func`` by 134.5 ps, and the trials of
run r14 left the same classes open. r16 is five trials beside run r15
(the complete run of main's flow). Four (F, P1, M, G) each changed one
stage on the databases of trial s5b of r14, whose stage scripts are
main's (s5b's placement and tree stages were reproduced exactly by r15,
setup after the tree stage -130.4 ps in both), and were judged at that
stage against s5b. The fifth (H) ran main's flow from synthesis on a
change of the RTL. No trial was routed. Figures are OpenROAD's at SS: with placement
parasitics and ideal clocks at placement, with placement parasitics and
propagated clocks after the tree, and on global-route wires at global
routing. Trials ran at four threads and lowered priority beside r15.

1. What the placed database shows
=================================

With ideal clocks, s5b's placed database fails setup on 90 endpoints,
80 of them the header's pass state (``u_header.len_hot``, -82.9 ps); the
R3 window registers miss by 0.2 ps at most and the gate enables by
4.9 ps. The worst path runs from the R2 context hit
(``u_ctx_ctrl.r2_hit[0]``) through the entering slot's position logic to
``u_header.len_hot[24]``, with 45 cells, of which 18 are buffers
(repeaters on the 63 um between the two units, and the placer's
buffers). The header's pass loop therefore misses the cycle without any
clock skew, and no tree can close it.

After the tree stage the classes of r14 (table 5a) come back: the R3
window registers (``lane_window``) at -98.8 ps, launched by ``skid_full``
at 413 ps of clock and captured at 305 ps (early clock), through a
string of eight buffers that the placer's timing-driven repair made for
the flop's 1,171 loads (fanouts 16, 27, 66, 61, 74, 44 and 35 in
series, about 700 ps). A count over s5b's placed database found 61
signal nets whose buffers below a register or gate are four or more
deep, among them ``skid_full`` (depth 8), ``u_ctx_ctrl.r2_hit[0]`` (9,
185 sinks), ``r2_cmd`` (7) and bits of ``r3_count`` (5, up to 377
sinks).

2. Trials
=========

.. table:: Table 1. Trials of r16 against trial s5b

   =====  =====================================  ==========  ===============  ===============
   Trial  Change                                 Stage       s5b              Trial
   =====  =====================================  ==========  ===============  ===============
   F      nets with buffers 3 or more deep and   placement   before repair    before repair
          32 or more sinks rebuilt as trees of               -323.8 ps (602   -464.6 ps (560
          clusters of 16 within 40 um (117                   endpoints);      endpoints);
          nets, 1,111 buffers removed, 2,763                 after -83.0 ps,  after -117.9
          added)                                             89 endpoints,    ps, 538
                                                             -5.4 ns          endpoints,
                                                                              -33.3 ns
   P1     every buffer of the placed database    placement   as above         before repair
          removed before port buffering and                                   -807.1 ps
          repair_design                                                       (2,154); after
                                                                              -527.6 ps
                                                                              (2,146)
   M      copies of the four R3 gates in         tree        after the        after the
          clusters of 16 within 30 um, the                   stage -130.4     stage -122.3
          buffer below each copy moved above it              ps, 549          ps, 616
          (60 copies), other gates as main                   endpoints,       endpoints,
                                                             -29.4 ns         -31.8 ns
   G      setup repair over every failing        global      capped repair:   after 450
          endpoint after global routing, no      routing     -162.5 to        iterations
          iteration cap                                      -141.5 ps in     (48 min):
                                                             300 iterations   -141.4 ps,
                                                                              stopped
   =====  =====================================  ==========  ===============  ===============

F: trees that ignore timing put every sink two or three buffer levels
from its driver, and the top level's long wires cost more than the
strings they replaced; the repair ended 35 ps worse with six times the
failing endpoints (the descriptor, R4 and context classes, which met in
s5b, now miss). P1: the placer's timing-driven repair buffered the nets
far better than ``repair_design`` on the final placement, which strings
buffers for slew alone. Both were stopped after their placement stage;
neither is kept.

M: the gate copies' lead over their flops fell from 82 to 98 ps to 48
to 54 ps, and the gate enables' worst slack from -130.4 to -101.3 ps
(113 endpoints against 32, the enables now spread over 63 copies). The
worst class is now the header's pass state, as at placement:

.. table:: Table 2. Failing endpoints by class after the tree stage

   =====================  ===============  ===============
   Class                  s5b              M
   =====================  ===============  ===============
   gate enables           32, -130.4 ps    113, -101.3 ps
   ``lane_window``        177, -98.8 ps    118, -115.7 ps
   header ``len_hot``     80, -118.1 ps    80, -122.3 ps
   header window          72, -92.5 ps     71, -113.5 ps
   other header           107, -96.7 ps    107, -109.9 ps
   descriptor unit        51, -48.9 ps     51, -39.2 ps
   context control        --               35, -81.2 ps
   SRAM pins              5, -40.4 ps      6, -74.1 ps
   others                 25               35
   total                  549              616
   =====================  ===============  ===============

M's stage added 4,816 hold buffers (s5b 4,596) and ended with hold at
+8.3 ps and 69,504 cells (s5b 69,213). It gains 8 ps of worst slack and
loses 2.4 ns of total, so it is not taken into main; it shows that the
gate lead is worth about 30 ps on the enables and that the rest of the
miss is in the data paths of the pass loop.

G: the repair over every endpoint after global routing took the same
path as the capped one and was no better after 450 iterations (48
minutes), with all 887 endpoints still failing (total from -48.9 to
-41.7 ns). It was stopped.

3. Trial H: the entering slot's select in the RTL
=================================================

The worst placed path (section 1) runs from the R2 context hit through
the flow compare's selects into the header, where the entering slot's
header start, positions and state came from a priority chain over the
history entries and R4 (``if (sel_history[k])`` in a loop, then
``sel_recent``), and the first length byte was decoded after that chain
(``decode80(enter_pos)``). The merge unit sets each select only when no
younger source matched, so at most one is high. Commit ``da8a11b``
makes the entering fields an AND-OR of the sources and decodes each
source's first length byte ahead of the select. No register changed.

- ``make equiv`` against the RTL of r13 (``0eca8ff``): 12,980 register
  pairs proven, 0 unproven (6.5 minutes).
- Sign-off's function checks on the changed RTL (lock, design, bench,
  coverage, mutants): each passed, with coverage 100% of lines and
  99.7% of branches by the bench alone.
- The four-state reset simulation, the placed cell and floorplan checks
  and sign-off's early checks on trial H's placed database: each passed
  (SLVT 6.4%).

Trial H ran main's flow (``make cts``, four threads) from synthesis on
the changed RTL:

.. table:: Table 3. Trial H against s5b (r15) by stage

   ==================================  ===============  ===============
   Figure (SS)                         s5b / r15        H
   ==================================  ===============  ===============
   synthesized cell area               8,023.6 um2      8,067.4 um2
   placement, before repair            -323.8 ps, 602   -273.8 ps, 522
                                       endpoints        endpoints
   placement, after repair             -83.0 ps, 89     +0.1 ps, none
                                       endpoints        failing
   tree stage, before setup repair     -170.0 ps        -170.5 ps, 684
                                                        endpoints
   tree stage, after 300 iterations    -130.4 ps, 544   -101.6 ps, 684
   of the capped setup repair          endpoints,       endpoints,
                                       -29.3 ns         -18.9 ns
                                       (final line)     (progress line)
   ==================================  ===============  ===============

The placed database of trial H meets setup with ideal clocks, so the
header's pass loop no longer misses without skew. After the tree the
worst setup before repair is the same as s5b's (-170.5 ps): the misses
are the gate enables and the data paths that clock skew turns into
misses (section 4). At 300 iterations its capped repair stood at
-101.6 ps on ``u_header.window[70]``, 29 ps better than s5b's final
figure, with 684 endpoints still failing by -18.9 ns in all (the
repair's progress table counts endpoints from its start).

At the end of those 300 iterations OpenROAD stopped with an internal
error (signal 6, a ``std::stack::top`` assertion in
``odb::dbDatabase::commitEco`` called from ``rsz::Resizer::journalEnd``
in ``RepairSetup::repairSetup_Legacy``), so trial H wrote no tree-stage
database. The same cap ended r15's and s5b's repairs without error. As
trial H2, the repair was run again from trial H's tree database
(``4_1_tree.odb``) without ``-max_iterations`` (``-repair_tns 10
-max_passes 10``): it passed iteration 300 without the error. Its progress
lines read -101.6 ps at iteration 300 (the same path as H), -89.9 ps at
iteration 504 once its closing phase had started (555 failing
endpoints, -13.2 ns), and -89.9 ps with -11.3 ns at iteration 620, where
it was still running when this record was written. Without the cap the
repair runs past the stage's 300 iterations and then stood about 40 ps
better than s5b's stage result; its hold repair and final figures were
not reached in this session.

4. Where this leaves closure
============================

Three causes remained after the flow trials, and trial H removes the
first at placement:

1. The header's pass loop missed the cycle with ideal clocks (-82.9 ps
   at placement, 80 ``len_hot`` endpoints). RTL change 4 (``da8a11b``)
   meets it at placement (+0.1 ps).
2. Clock skew between the loop's registers after the tree (the R3
   window flops behind the R3 gate copies clocked up to 108 ps before
   ``skid_full`` and the pass state), which turns data paths that meet
   at placement into 100 ps misses; r15's clock check reads 91.7 ps of
   skew and 114.3 ps of gate lead at SS.
3. The R3 gate enables (finding R13-1), which trial M improves only in
   part.

The flow trials of r14 and r16 (tree scope, clusters, insertion delay,
gate lead, repair coverage, buffering) each moved the worst slack by 10
ps or less after the tree. The next attempt is the complete flow on
main with RTL change 4, with the tree stage's repair not capped by
iterations if the internal error recurs, then the re-pass decision a
stage earlier in the RTL (cause 3) and the tree's skew between the R3
gate copies and the ungated loop registers (cause 2).

5. Not run or not checked
=========================

No trial was routed or extracted, so no figure here is sign-off's. Trial
F and P1 were stopped after their placement stage's repair, trial G
during its setup repair; trial H stopped on the timer's internal error
and H2 is described in section 3 as far as it ran. The clock check (``make check-clock-tree``)
needs extracted parasitics and was not run on trial M; its gate lead
above is the project's own measure over placement parasitics (mean flop
arrival below each copy, through its buffers, less the copy's clock pin
arrival). Trial M's hold repair was not checked at TT or FF beyond the
stage's own two corners.
