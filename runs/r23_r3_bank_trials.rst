.. ==================================================================
.. r23_r3_bank_trials.rst   R3 register bank trials
.. ==================================================================

r23: R3 as two register banks
=============================

Review item R13-1 asks that no clock gate enable wait for the header's
re-pass decision of the same cycle. In main the R3 beat, context,
control and class gates open on ``advance_r3``, which carries that
decision, and after run r21's ECO stage their copies are still the worst
class at sign-off (-47.7 ps on 11 endpoints). The fix considered after
run r17 was tried here: R3 as two register banks taking turns, the
waiting slot's registers becoming the second bank.

Each slot that leaves R2 is written into the bank that R3 does not use,
with its context lookup of that cycle (residue, residue count, class and
class constants), whether it enters R3 at once or waits behind another
header pass. The bank gates then open on ``advance_front`` and registered
terms only, and the re-pass decision moves only the bank pointer,
``skid_full`` and the R3 valid flags. Every read of R3 goes through a
two-way select on the pointer. The last version's change (B6) against
``6ee68fe`` is ``r23_r3_banks.patch`` beside this record (written by
``git diff``; it does not carry the assertion guard of section 3, and
B6 needs the floorplan check lifted, see section 2).

1. Function
===========

The change is meant to be equal to main at every port in every cycle.
It was checked as follows on the first version (B1) and again where
noted. None of these is a proof; the register-paired induction of
``make equiv`` cannot pair the bank registers, and an independent run of
it stopped unfinished after 40 minutes.

- Sign-off's bench, coverage and mutants on B1: all 16 items passed with
  main's figures (beat rate 100%, latency 8 cycles, full-beat rate
  91.74%), lines 99.9%, branches 99.5%, mutants 27 of 30 and 19 of 20
  control.
- Lock-step runs against ``6ee68fe`` (``tests/lockstep/run.sh``, now in
  main) on B1, B3, B4 and B6: no port differed in any of the 12 bench runs
  (1,010,205 core cycles), apart from record fields while neither copy
  shows a valid record in the run that starts from random register
  values, which the reference against itself shows exactly as well.
- ``make gate-enables`` passed: no clock gate has ``r3_repass`` in its
  enable cone. A copy with ``& ~r3_repass`` on one class gate failed.
- An independent review from the specification and the change found no
  functional fault (a lock-step run of its own over 1.24 million cycles,
  13,000 waits, commands dropped while waiting). Its findings were the
  longer R3 read paths, the tree stage's R3 step matching no gate any
  more, the missing proof, and stale test cases.
- B1 fired the merge unit's ``continuation_found`` assertion in the
  first cycle of the bench run with random start values, before the
  core reset had acted. Section 3 has the cause and the fix in main.

2. Timing
=========

Four versions were taken through synthesis and placement in their own
build folder, at 12 threads; B3 also through the tree stage's tree and
the start of its repair.

- B1: banks with one pointer register.
- B2: B1, and the first length byte's position kept apart for each bank
  (160 registers, so that the byte picks need no select), the type byte
  picked in each bank, 27 pointer copies.
- B3: B1 with 24 pointer copies, each driving one group of selects, and
  the bank select kept as logic of its own ahead of the byte picks.
- B4: B3 with the kept select inverted, as a register's output is.
- B6: B4, and the length position kept for each bank as in B2, the
  type byte picked in each bank, and the residue shift made in each
  bank, so that no read on the pass loop or the forward residue goes
  through the bank select. Its area is over the starting utilization,
  so the floorplan check's tolerance was lifted in the trial's copy of
  the flow, to time it; main's check is unchanged.

.. table:: Table 1. R3 bank trials at SS (ideal clocks up to placement)

   =========  ==============  ===========  ==========  ===================  =================  ====================
   Version    Area (um2)      Starting     Global      Placement, before    Placement, after   Tree, before repair
                              utilization  placement   repair (endpoints)   repair             (endpoints)
   =========  ==============  ===========  ==========  ===================  =================  ====================
   main r19   8,067.4         0.4632       -260.8      -273.8 (522)         +0.1               -154.0 (474)
   B1         8,136.4         0.4650       -429.0      -450.2 (1,598)       -295.3             --
   B2         8,400.6         0.4718       --          --                   --                 --
   B3         8,194.7         0.4665       -309.4      -318.8 (963)         -142.6             -280.4 (944)
   B4         8,197.6         0.4666       -378.4      -324.4 (904)         -169.2             --
   B6         8,717.7         0.4799       -298.1      -302.1 (905)         -96.6              --
   =========  ==============  ===========  ==========  ===================  =================  ====================

B2 stopped at the floorplan check, since 0.4718 is outside the starting
utilization of 0.46 +- 0.01; B6 (0.4799) was placed with the check
lifted. The figures for B1 and B2's utilization
are computed from their area with the macro and core areas of the other
runs; the rest are the stages' own.

Without wires the pass loop is no slower than main's: the worst path
from the R3 window through the length byte picks to ``len_hot`` has
+12.3 ps in main's synthesized netlist, +17.5 ps in B3's and +41.4 ps
in B4's. Placed, B3's worst path starts at a pointer copy, whose buffer
and the select (an OAI21x1 driving the window net with 104 ps of slew)
take 150 ps, and the byte picks behind it are OR4 and OR5 chains of
about 290 ps where main's are AND trees of about 160 ps. The other
classes behind the placement repair's end were the rest of the pass
loop (``pass_hdr``, ``type_pos``, ``next_add``), the template address
(``u_header.tmpl``) and the forward residue into the banks
(``u_merge.b_residue``), all starting at a pointer copy. After the tree,
before its repair, B3 missed by 126 ps more than main on twice as many
endpoints; the repair's worst endpoint was ``len_hot`` from its 170th
iteration on (-225.0 ps when the stage was stopped).

B6 takes the select off the loop, and the loop still missed by 94.5 ps
after the placement repair: ``len_hot0[65]`` through a three-buffer tree
(80 ps) and byte picks over both banks' 1,280 window registers to
``len_hot1[61]``. The template address (-84.4 ps), the header's pass
state (``type_pos`` -64.2 ps, ``pass_hdr`` -58.2 ps) and the context
control (-79.0 ps) missed as well, on a die 8% fuller in standard
cells.

3. Assertions at power-up
=========================

The merge unit's assertion fired in B1's first cycle because the core
reset reaches the logic three cycles after the pin, through the reset
synchronizer, and the bench run that starts from random register values
checks those cycles. Main's RTL has the same exposure: a sweep of the
reset test over seeds 11 to 60 with random start values stopped on ``continuation_found``, ``one_entry_per_flow``
or ``no_read_and_drain`` at 0 to 2 ns in seeds 12, 13, 15, 26, 27, 47,
48, 49 and 56, and with a bench model fault (section 4) in seeds 13 and
22. Main's assertions now also rest while the reset pin is low, read
by its name in the top level. A first version read the pin through a
port of each unit, and although synthesis leaves assertions out, the
added ports changed its netlist (58,700 cells against 58,545); the pin
read by name adds no port, and synthesis gives the same netlist. With the bench fix as well, all 50 seeds pass.

4. Bench probe
==============

The lock-step runs and a sweep of seeds found two bench weaknesses.

- The bench's model took every write-back as drained once the ports had
  been idle for 120 cycles, but a context initialization writes back
  with nothing seen at the ports, so a later initialization was never
  taken as drained, and after a core reset the model dropped the flow
  as lost while the specification keeps its context (seeds 13 and 22
  of the reset test). The bench now restarts the idle count behind each
  initialization frame in the two tests that track the banks; the
  figures, coverage and mutants are unchanged.
- A copy whose ring node resets ``ring_out_data`` to 8'h01 passes every
  bench run. The byte shows only while ``ring_out_frame`` is low during
  a ring reset, and the specification gives no value for the data byte
  outside a frame, so no bench check was added. The lock-step runs see
  it, and ``make lockstep-bad`` uses it as its faulty copy.

5. Decision
===========

The bank change is withdrawn and main's RTL keeps its R3 registers. On
these trials a select in front of the pass loop costs more than the 48
ps that the gate enables miss by, and with the select off the loop
(B6) the second bank's registers on the same byte picks and 650 um2 of
added cells still cost about 95 ps at placement and broke the starting
utilization. Not run: the global route and later stages of any
version, and the tree stage's repair to its end.
