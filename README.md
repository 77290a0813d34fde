# Ozieri-HFE

Ozieri-HFE is the header field extractor of one 400G port of a storage and
RDMA NIC. It takes 512-bit AXI4-Stream beats from the flow classifier,
keeps a parse context for each of 1,024 flows in four SRAM banks, finds the
NVMe/TCP and RDMA headers in each flow's byte stream and emits one field
record per extraction lane per cycle. Templates, protocol classes and flow
contexts are loaded over an 8-bit register ring on its own clock. The
block is one flat level, `hfe`, in ASAP7 at 1.1 GHz with nine SRAM macros
and three extraction lanes.

![Final layout](runs/final.png)

The picture is the final database of run r25 (residue macros on the
north edge, state and template macros on the south edge, flops in green,
logic in blue, pins in red).

## Status

The design is **not signed off**, and no layout of the current RTL has
reached sign-off yet. Two repairs have gone into the RTL since run r25.
Commit `8a93431` mended the header stage: a type byte or length field
that a class write moves into the residue part of the window is now
read, and a header pass keeps a next start that lies before the beat
(specification section 2.4, review item F-1). Commits `75cc201` and
`0476fb6` mended the drain pick: with every fetch and write-back in one
bank, one-beat segments that returned in turn to a few flows were
accepted at 42 to 46% of offered cycles, since a drain picked a cycle
ahead was dropped when the flow's fetch moved into R1 (review item B-1).
The pick now leaves out every flow that will have a fetch in R1 or R2
when the write happens, so a full-buffer hold lasts one cycle
(specification sections 4.4 and 5.3). The sign-off bench's `one_bank`
run now measures that returning traffic beside distinct flows (51.71%
and 50.88%, at most one refused offered cycle in a row) and fails on
the RTL before the mend. Commit `d80bcd6` added an early Liberty model
at each corner beside the late one, and the model check now judges
output hold (integration notes section 11, review item V-2).

Run r29 (`runs/r29_drain_pick_eco.rst`) carries the drain repair into
run r28's global-route database, which was laid out from synthesis with
the header stage mend (`runs/r28_residue_fields_and_early_models.rst`),
by a functional ECO (`make route FUNC_ECO_BASE=...`, flow stage
`flow/func_eco.tcl`): the changed registers' fan-in cones come from the
new netlist, and sign-off's equivalence check proves the ECO database's
netlist equal to it. After the ECO the block stood at -105.6 ps (r28's
global-route database: -83.9 ps). Its detailed routing was running when
this README was written; the timing ECO, the final database, the views
and sign-off are still to come. Run r30 lays the same RTL out from
synthesis and was in placement. So none of the sign-off figures below
is of the current RTL.

Run r25 is the latest complete `make signoff` run, on the RTL before
`8a93431`. Its tree and
global-route stages ran at commit `db87ea8` (the same `flow/cts.tcl` as
main's head before `7c3b8de`), its build folder seeded with r21's
databases up to detailed placement (the same scripts and netlist, kept
by the flow's stage hashes); from the global-route database it ran as
`make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9
SIGNOFF_ARGS=--record` with an empty home folder, stopped during
sign-off, and was started again with the same command at commit
`1f59be5` (README and records only; every stage through the final
database kept). It built the routed database, the timing ECO, the final
database, the GDS and the hand-off views, ran the view checks, the
project's own checks and `signoff run signoff/hfe.toml` in both modes at
the SS, TT and FF corners. The verdict was

    SIGNOFF OPEN hfe (not signed off): 26 passed; open: slack

(the lock check had nothing to compare in the clone, which has no
locked limits beside it, and was not applicable there; it passes in
the project's checkout). `make signoff` ended with `failed: views
check-clock-tree`. The record is `runs/r25_register_tree_root.rst`;
`runs/signoff.csv` and the picture are r25's.

Against r24 (commit `2369b93`), setup at SS went from -40.4 to -25.1
ps, with 24 failing endpoints against 76 and -0.26 ns against -0.80.
Run r25 drives the ungated registers' tree from the R3 branch's trunk
in place of the tree builder's delay chain from the clock port, so that
paths from the header's pass state into ungated registers share their
clock down to that trunk, and gives the pass state's two gate copies a
branch buffer of their own (specification section 10.5). What remains
is the loop between the pass state and the R3 gates: the R3 gate
enables (-25.1 ps, 9 endpoints), the pass loop back to `len_hot` (-9.0
ps, 10 endpoints), the R4 base registers (-15.2 ps, 4) and one other
header register. On the worst path the launching register comes 132.7
ps after the capturing gate copy's clock pin, 94 ps of it in the pass
state's copy and the two buffer levels below it, and the gate's setup
takes 35.2 ps.

The Liberty model check failed on r25 at `scan_out[1]`: the model's
setup slack differs from the flat block's by 2.26, 2.04 and 2.39 ps at
SS, TT and FF against the 2 ps tolerance. The port's buffer stood 46 um
from its pin, which faced the blocked channel between the fourth state
macro and the template macro, and a Liberty table that takes the load
as one lumped capacitance cannot hold that wire's resistance times the
top level's load (about 0.5 ps per fF, measured by a load sweep on the
final database). 29 of the 39 south pins stood in front of a macro or
a channel. Since `7c3b8de` the south pins take only the spans of the
south edge that no macro or channel blockage reaches, and the floorplan
check fails a pin in front of one (specification section 10.2, review
item V-1). Run r26 (`runs/r26_south_pins.rst`, commit `7c3b8de`)
carries that change from the floorplan on, and its Liberty model check
passes at every corner (0.94, 0.90 and 0.88 ps at most). Its placement,
moved as a whole by the pins, cost the R3 gate enables 32 to 35 ps at
every stage: -90.4 ps after the tree, -97.0 ps after global routing and
-60.0 ps after the ECO stage, against r25's -56.6, -64.5 and -25.1 ps.
Its sign-off (`SIGNOFF OPEN`, 26 passed; open: slack) gave -60.0 ps on
60 endpoints, -0.80 ns, with hold met; its clock tree check failed on
skew (71.7 ps at SS), gate lead and four to six SRAM clock arrivals at
each corner, and the faulty copy of the floorplan check's M7 patch rule
could not be made, since r26's routed database has no M7 patch to move
(the copy's generator now adds one in that case; run by hand on r26's
and r25's final databases, where the check fails on both copies).
Every sign-off figure in the table below is r25's, the better run.

Earlier attempts are recorded in `runs/`. Run r23 tried R3 as two
register banks, so that no gate waits for the re-pass decision
(`runs/r23_r3_bank_trials.rst`): the bank select in front of the pass
loop cost 143 to 295 ps at placement, and the change was withdrawn. The
ECO stage (specification section 10.6) repairs setup on the routed
database by threshold-flavour swaps alone, so that no wire changes; the
trials that shaped it are in `runs/r20_eco_trials.rst` and
`runs/r22_eco_wire_trials.rst`.

From r21 to r25, main's RTL changed only in its assertions, which now
also rest while the reset pin is low (review item P-1). The bench has
changed in its drain tracking (P-2) and now checks the ring data byte
outside a frame, which the interface specification gives in its
section 3 (P-3). Synthesis of the changed RTL gives r21's netlist; run
r24's and r25's bench, coverage and mutant figures are from the changed
RTL and bench.

The RTL was frozen at commit `c9dd937` with the outline fixed at a
187.920 x 207.360 um core (192.240 x 211.680 um die, specification
section 10.1). Three RTL changes followed, each called for by a report:
`040442a` by the sign-off comparison of the layout netlist with the RTL
(mask bit 7 driven as a constant, the header's length position cut to
its sign bit, three histories packed), `2b7fc90` to `f19b20c` by run
r12's setup misses (descriptor lane registers at R6, histories filled
from R4, early flow compares), and `da8a11b` by trial H's placed paths.
r17 carries all three, with 46.32% starting utilization in the same
outline.

The table gives run r25's sign-off figures, on the RTL before `8a93431`,
unless a row says otherwise.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 0.909 ns | setup -25.1 ps at SS (24 failing endpoints, -0.26 ns in all); +143.8 ps at TT, +214.3 ps at FF | r25 sign-off | open |
| Hold | 8 ps uncertainty | +8.8 ps at SS, +3.3 ps at TT, +1.74 ps at FF, both modes | r25 sign-off | met |
| Ring clock | 8 ns | met at every corner | r25 sign-off | met |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | 31.0 ps at most; port registers within 40.4 ps of the mean at SS (limit 45.45) | r25 sign-off clocks | met |
| Clock tree targets | insertion delay and skew of specification table 14; SRAM arrivals of table 15 | insertion 414.9, 309.8, 250.6 ps (met); skew 103.2, 71.7, 55.7 ps and gate lead 110.8, 82.5, 66.6 ps at SS, TT, FF; SRAM arrivals within tolerance but the fourth residue macro at SS (+25.6 ps against 25) | r25 final database, `make check-clock-tree` | open |
| Beat rate, four banks | 100% | 100 | r25 sign-off bench | met |
| Beat rate, one bank | at least 50% | 50.88 on one-beat segments of distinct flows and 51.71 on segments returning in turn to six flows with 3% random picks (the `one_bank` run's two phases); at most one refused offered cycle in a row; 51.74 to 52.01 on the returning traffic at seeds 1 to 4 | sign-off bench and `make one-bank-return` at `0476fb6` | met |
| Latency without contention | at most 8 cycles | 8 | r25 sign-off bench | met |
| Beat rate, full beats (specification section 4.5 mix) | measured, no target | 91.74% of offered cycles, 4.15% of beats with extra passes, 508.7 Gb/s at 0.909 ns | bench run `test=full_beats,seed=12` of `8663d60`; the same figures in r21, r24 and r25 | measured |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | `make test` at `d1d27fd` (r25: the same) | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | `make test` at `d1d27fd` (r25: the same) | met |
| Cells (planned 47,000, ceiling 94,000) | at most 141,000 synthesized | 58,536 synthesized, 71,606 in the final database | r25 | met |
| Starting utilization | 46% | 46.32% | r25 floorplan check | met |
| Outline height to width | 1:1 to 1.25:1 | 1.10 | r25 floorplan check | met |
| Die area goal | at most 40,694 um2 | 40,693.4 | r25 sign-off goals | met |
| SLVT share | at most 35% | 10.0% of 71,606 | r25 final database | met |
| Approved cells only | all | all approved | r25 final database and netlist | met |
| Scan | eight chains, chain 7 on ring_clk behind a lockup latch | chains of 1,477 to 1,482 flops traced port to port; SCAN SHIFT PASS on all eight (routed netlist) | r25 | met |
| Reserved M7 tracks free | every third track | no block metal on any reserved track (final database and LEF abstract) | r25 | met |
| Power | workload at 0.909 ns | 61.68 mW at TT (macros 27.9 mW, each above the assumed 3, 2 and 2.5 mW) | r25 sign-off power | measured |
| Static IR drop | at most 2.5% per rail | VDD 1.20%, VSS 1.59% | r25 sign-off ir | met |
| Routing, DRC, LVS | clean | no router or deck marker in the rules judged; LVS clean | r25 sign-off | met |
| Electrical | Liberty and SDC limits, a buffer at every port | every limit met, every port buffered | r25 sign-off | met |
| RTL against layout | equal | 7 of 7 items | r25 sign-off rtl | met |
| Views | standalone SDC and Liberty models within tolerance of the flat block, setup and hold | SDC views within tolerance at every mode and corner; r25's Liberty models: setup within tolerance at every port but `scan_out[1]` (2.26, 2.04, 2.39 ps at SS, TT, FF against 2; port buffer 46 um from its pin, fixed in the floorplan since `7c3b8de`: run r26's models are within 0.94 ps), output hold not judged and optimistic, since they had no early arcs; since `d80bcd6` an early model at each corner, and output hold judged: within 0.47 ps on r28's placed and tree databases with estimated parasitics, not yet on a routed one; hand-off check passed; each faulty copy failed | r25 and r26 `make views-check`; r28 trials (record section 5) | open |
| Sign-off | SIGNOFF PASS | 26 checks pass; open: slack | r25 | open |

The open items are listed with their figures in `signoff/pending`:
`hfe:slack` and the project's own `clock-tree` and `views`. The
sign-off command
measures clock-pin slew itself; the mode SDCs set no slew limit on
clock paths, so the project has no clock slew script of its own. The
setup target has now been missed by more than three different attempts
(r13's RTL change and repairs after the tree; r14's tree trials, third
RTL change and ECO repair; r16's buffering, gate copy and repair
trials; r17 with RTL change 4 and r18's clock tree trials; r19 with
those tree changes; r21 with the timing ECO stage; r23 with R3 as two
register banks; r24 with a clock branch for the R3 loop; r25 with the
ungated tree's root on that branch's trunk), each recorded with its
cause. The best sign-off figure is r25's -25.1 ps. On r25's worst path
the gate lead of the pass state's copy (94 ps) and the gate's setup
(35.2 ps) are the largest clock-side costs, and the pass loop back to
`len_hot` (-9.0 ps) is a path between registers of one kind, which no
clock skew between kinds can move. Run r27's tree-stage trials
(`runs/r27_r3_gate_lead_trials.rst`: the R3 gate copies driving their
leaf buffers directly, and one pass-state copy) gained nothing after
global routing and are not in main.

## Tools

The project needs these installed tools. None is copied into the
repository.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off (every check of function, logic, timing, layout and decks) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, grid, placement, scan stitching, clock tree, routing, views |
| KLayout | GDS streaming (the platform's `def2stream.py`) and the layout picture |
| Verilator | testbench, lock-step runs |
| jq | lock-step runs (reads `design.json`) |
| Icarus Verilog | four-state reset simulation and scan shift simulation |
| rumur | protocol models (`make model`, outside CI) |

The mode SDCs source `/opt/signoff/sdc.tcl` for the port budgets counted
from the mean clock arrival. The SDC views that `make views` writes do
not: their port budgets are resolved to reference pins of the final
database, and `make views-check` times them against the mode SDCs.

## Use

The test command, run by CI through `.ci/run`, is

    make test

It runs sign-off's function checks on the RTL and testbench (bench,
coverage and mutants), the flow through detailed placement with the
project's placement checks, sign-off's early checks on the placed
database, and the four-state reset simulation. The function checks and
the reset simulation run beside the flow, and the placement checks
beside the early checks. Each part writes its log to `build/test/`,
which is printed when the part ends. A failing part stops only the
parts that need its result, and `make test` then fails. `THREADS` sets the
flow's threads (default 8), `FUNCTION_JOBS` the cores of the function
checks (default 4) and `EARLY_JOBS` those of the early checks (default
`THREADS`). CI gives the function checks a quarter of the machine's
cores and the flow the rest.

| Target | Result |
|---|---|
| `make synth` | approved cell list and the mapped netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan flop swap, global placement, scan stitching and detailed placement in `build/pnr/` |
| `make gds` | clock tree, global and detailed routing, fillers, final database and GDS (`build/pnr/6_final.gds`) |
| `make views` | hand-off views in `build/views/`: netlists, SPEF, Liberty at SS, TT and FF, LEF abstract, standalone SDC of each mode, GDS |
| `make signoff` | everything to GDS, the views, the project's own checks and `signoff run signoff/hfe.toml`; `DRT_END_ITER=N` makes N (counted from 0) the detailed router's last iteration (default 64), `DRT_THREADS` sets the router's threads (default `THREADS`), `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make eco` | setup repair on the extracted wires of the routed database by threshold-flavour swaps alone, no wire touched (`build/pnr/5_3_eco.odb`, specification section 10.6); `make signoff` runs it between routing and the final stage |
| `make func-eco FUNC_ECO_BASE=DB` | a change of the RTL carried into a global-route database `DB` laid out from the netlist before it: the fan-in cones of the registers and macro pins that `FUNC_ECO_REGS` and `FUNC_ECO_PINS` name are copied from the current netlist, the old gates that drive nothing are removed, and the block is routed globally and repaired again (`build/pnr/5_1_func_eco.odb`); with `FUNC_ECO_BASE` set, `make route` and `make signoff` take this stage in place of the global-route stage |
| `make check-clock-tree` | insertion delay, skew, gate lead and SRAM clock arrivals of the final database at SS, TT and FF against specification section 10.5 (`make check-clock-tree-bad` shows it failing on a faulty copy) |
| `make views-check` | standalone SDC views and Liberty models timed against the flat block, and the hand-off check of approved cells and reserved M7 tracks on the final database, netlist and abstract (`make views-check-bad` shows each failing on its faulty input) |
| `make equiv` | register-paired induction proof of the RTL against a reference commit (`EQUIV_GOLD`, the header stage's residue mend `8a93431`); `make equiv-bad` shows it failing on a faulty copy |
| `make lockstep` | sign-off's bench runs with the working tree's RTL and a commit's (`LOCKSTEP_GOLD`, default `HEAD`) side by side, every output port compared in every cycle (`make lockstep-bad` shows it failing on a faulty copy) |
| `make one-bank-return` | bench mode `one_bank_return` at several seeds: one-beat segments of one bank returning in turn to a few flows, against the 50% one-bank rate |
| `make gate-enables` | lists every clock gate whose enable has the header's re-pass decision in its fan-in, and fails if there is one (it fails on the current RTL) |
| `make check-floorplan` | the placed design against the floorplan and scan targets (chains traced port to port, south pins clear of the macros and their channels); `make check-floorplan-bad` shows it failing on faulty copies |
| `make scan-shift-sim` | a pattern flushed through every chain of a netlist (Icarus) |
| `make model` | the two Murphi models of the ring commands and the context pipeline |

`build/` is a link to a folder outside the checkout. A stage is run again
only when the content of its inputs changes.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `tests/` | four-state reset simulation, scan shift testbench and test inputs |
| `model/` | Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis and OpenROAD scripts, one for each stage, and the view scripts |
| `scripts/` | approved cell list, bump feed points and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table and records |
