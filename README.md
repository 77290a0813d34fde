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

The picture is the final database of run r21 (residue macros on the
north edge, state and template macros on the south edge, flops in green,
logic in blue, pins in red).

## Status

The design is **not signed off**. In the latest complete run (r21) one
sign-off item is open: setup at the slow corner in the functional mode
(-47.7 ps on 77 endpoints). Hold is met at every corner, and routing,
DRC, LVS and the clocks check are clean. The project's clock tree check
fails on skew and gate lead. Release 1.0 is not declared, since it
rests on a SIGNOFF PASS run.

Run r21 is the latest complete `make signoff` run: main at commit
`73c4f57`, the first with the timing ECO stage. The clone was made at
`0dc9e6e`; the ECO stage's script was brought to `73c4f57` in the clone
during global routing and routing, before that stage began, and no
other stage script differs between the two commits. Its build folder
was seeded with r19's databases up to detailed placement (the same
scripts and RTL; the flow's stage hashes kept them); from the clock
tree on it was started once as `make signoff THREADS=12 DRT_THREADS=14
DRT_END_ITER=9 SIGNOFF_ARGS=--record`, with an empty home folder, and
built every stage to a GDS and the hand-off views, ran the view checks,
the project's own checks and `signoff run signoff/hfe.toml` in both
modes at the SS, TT and FF corners. The verdict was

    SIGNOFF FAIL hfe (not signed off): 24 passed; failed: routing, drc, clocks; open: slack

with the open items of that commit, which still listed r19's misses:
the routing, DRC and clocks checks failed only because nothing failed
under their rows any more, and those rows were then removed from
`signoff/pending`. `make signoff` ended with `failed: signoff check-clock-tree`.

The record is `runs/r21_eco_signoff.rst`; `runs/signoff.csv` and the
picture are r21's. Against r19, setup at SS went from -83.3 to -47.7 ps
with 77 failing endpoints against 225 and -0.95 ns against -5.74; hold
at FF from -0.56 to +0.58 ps; clock-pin slew from 68.0 to 33.6 ps (the
tree stage's move of registers off trunk nets); and the two routing
markers are gone. The ECO stage (specification section 10.6) took setup
from -78.6 to -47.7 ps on the routed database by threshold-flavour
swaps alone: registers and gate copies at the ends of failing paths to
SLVT, then the repair's swaps of combinational cells, then a hold round.
It detaches every net's wires during the swaps and extracts in a
session of its own, since trial E5 of run r22 had shown that otherwise
the repair takes the wires of the nets it touches and the extraction
rewrites the rest without the router's patches; it fails if any routed
net's wires changed. The trials are in `runs/r22_eco_wire_trials.rst`.

What remains is the R3 gate enables (-47.7 ps, 11 endpoints) and the
header's pass loop (`len_hot`, -22.4 ps, 60 endpoints): the gate lead
of about 110 ps and the gate's 50 ps setup on a loop from the R3
registers through the header's re-pass decision back to their own
gates. Run r23 tried R3 as two register banks, so that no gate waits for
that decision (`runs/r23_r3_bank_trials.rst`). The banks were equal to
main at every port in lock-step runs and passed the function checks,
but the bank select in front of the pass loop cost 143 to 295 ps at
placement; with the select off the loop, the second bank's registers
on the same byte picks still cost about 97 ps and broke the starting
utilization (0.4799). The change was withdrawn. Trial L2 of run r20 (gate
copies driving their leaf buffers) kept 13 to 17 ps on the worst path
during the tree stage's repair and was stopped before its end; trial C
of run r22 (clock flavour swaps) gained 1.8 ps before any repair at
about 45 s a try and was stopped. Neither is in main.

Run r24 (`runs/r24_r3_clock_branch.rst`) gives the R3 gate copies a
clock branch of their own in the tree stage, in place of run r18's
per-copy buffers: on r21's worst path the launch and capture clocks
parted at the clock root, so the 5% derates counted on nearly both
whole insertion delays. With the branch the loop's clocks are common
down to the branch root. From r21's placement, the tree stage ended at
-65.3 ps (270 failing endpoints, -3.58 ns) against r21's -91.0 ps (316,
-5.85 ns), with the R3 gate enables at -65.3 against -91.0 ps and the
pass loop at -28.7 against -49.2 ps (placement parasitics), and the
global-route stage at -76.4 ps (-6.33 ns) against r21's -96.5 ps (-8.50
ns), with no overflow and hold at +2.1 ps. The change is in main, but
no complete run has been made with it yet, so every sign-off figure
here is still r21's, made with the old tree stage. From global routing
to sign-off r21 gained 48.8 ps, which would leave about -28 ps if it
repeats. A variant with the pass state's copies on a buffer of their
own (trial D) was better in every class before the tree stage's repair
(-85.9 against -96.6 ps on the gate enables); it is not in main, since
trial B's databases through global routing are ready for the complete
run.

Since r21, main's RTL has changed only in its assertions, which now
also rest while the reset pin is low (review item P-1). The bench has
changed in its drain tracking (P-2) and now checks the ring data byte
outside a frame, which the interface specification gives in its
section 3 (P-3). Synthesis of the changed RTL gives r21's netlist, so
r21's figures stand for it.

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

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 0.909 ns | setup -47.7 ps at SS (77 failing endpoints, -0.95 ns in all); +151.5 ps at TT, +223.5 ps at FF | r21 sign-off | open |
| Hold | 8 ps uncertainty | +8.4 ps at SS, +2.6 ps at TT, +0.58 ps at FF, both modes | r21 sign-off | met |
| Ring clock | 8 ns | met at every corner | r21 sign-off | met |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | 33.6 ps at most; port registers within 38.5 ps of the mean at SS (limit 45.45) | r21 sign-off clocks | met |
| Clock tree targets | insertion delay and skew of specification table 14; SRAM arrivals of table 15 | insertion 418.1, 311.6, 252.2 ps (met); skew 93.5, 64.7, 49.5 ps and gate lead 111.1, 82.7, 66.7 ps at SS, TT, FF; all nine SRAM arrivals within tolerance | r21 final database, `make check-clock-tree` | open |
| Beat rate, four banks | 100% | 100 | r21 sign-off bench | met |
| Beat rate, one bank | at least 50% | 50.88 | r21 sign-off goals | met |
| Latency without contention | at most 8 cycles | 8 | r21 sign-off bench | met |
| Beat rate, full beats (specification section 4.5 mix) | measured, no target | 91.74% of offered cycles, 4.15% of beats with extra passes, 508.7 Gb/s at 0.909 ns | bench run `test=full_beats,seed=12` of `8663d60`; the same figures in r21 | measured |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | r21 sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | r21 sign-off mutants | met |
| Cells (planned 47,000, ceiling 94,000) | at most 141,000 synthesized | 58,536 synthesized, 71,801 in the final database | r21 | met |
| Starting utilization | 46% | 46.32% | r21 floorplan check | met |
| Outline height to width | 1:1 to 1.25:1 | 1.10 | r21 floorplan check | met |
| Die area goal | at most 40,694 um2 | 40,693.4 | r21 sign-off goals | met |
| SLVT share | at most 35% | 10.8% of 71,801 | r21 final database | met |
| Approved cells only | all | all approved | r21 final database and netlist | met |
| Scan | eight chains, chain 7 on ring_clk behind a lockup latch | chains of 1,477 to 1,482 flops traced port to port; SCAN SHIFT PASS on all eight (routed netlist) | r21 | met |
| Reserved M7 tracks free | every third track | no block metal on any reserved track (final database and LEF abstract) | r21 | met |
| Power | workload at 0.909 ns | 61.82 mW at TT (macros 27.9 mW, each above the assumed 3, 2 and 2.5 mW) | r21 sign-off power | measured |
| Static IR drop | at most 2.5% per rail | worst rail 1.72% | r21 sign-off ir | met |
| Routing, DRC, LVS | clean | no router or deck marker in the rules judged; LVS clean | r21 sign-off | met |
| Electrical | Liberty and SDC limits, a buffer at every port | every limit met, every port buffered | r21 sign-off | met |
| RTL against layout | equal | 7 of 7 items | r21 sign-off rtl | met |
| Views | standalone SDC and Liberty models within tolerance of the flat block | SDC views and Liberty models within tolerance at every mode and corner; hand-off check passed; each faulty copy failed | r21 `make views-check` | met |
| Sign-off | SIGNOFF PASS | 24 checks pass; routing, drc and clocks clean but failed on stale open-item rows, since removed; open: slack | r21 | open |

The open items are listed with their figures in `signoff/pending`:
`hfe:slack` and the project's own `clock-tree`. The sign-off command
measures clock-pin slew itself; the mode SDCs set no slew limit on
clock paths, so the project has no clock slew script of its own. The
setup target has now been missed by more than three different attempts
(r13's RTL change and repairs after the tree; r14's tree trials, third
RTL change and ECO repair; r16's buffering, gate copy and repair
trials; r17 with RTL change 4 and r18's clock tree trials; r19 with
those tree changes; r21 with the timing ECO stage; r23 with R3 as two
register banks; r24 with a clock branch for the R3 loop, not yet
complete), each recorded with its cause. The best sign-off figure is
r21's -47.7 ps. The next step is the complete run with r24's tree
stage, then trial D's grouping; the gate lead of the R3 copies (about
80 ps) is the largest cost left on the loop.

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
| `make check-clock-tree` | insertion delay, skew, gate lead and SRAM clock arrivals of the final database at SS, TT and FF against specification section 10.5 (`make check-clock-tree-bad` shows it failing on a faulty copy) |
| `make views-check` | standalone SDC views and Liberty models timed against the flat block, and the hand-off check of approved cells and reserved M7 tracks on the final database, netlist and abstract (`make views-check-bad` shows each failing on its faulty input) |
| `make equiv` | register-paired induction proof of the RTL against a reference commit (`EQUIV_GOLD`); `make equiv-bad` shows it failing on a faulty copy |
| `make lockstep` | sign-off's bench runs with the working tree's RTL and a commit's (`LOCKSTEP_GOLD`, default `HEAD`) side by side, every output port compared in every cycle (`make lockstep-bad` shows it failing on a faulty copy) |
| `make gate-enables` | lists every clock gate whose enable has the header's re-pass decision in its fan-in, and fails if there is one (it fails on the current RTL) |
| `make check-floorplan` | the placed design against the floorplan and scan targets (chains traced port to port) |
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
