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

The picture is the final database of run r15 (residue macros on the
north edge, state and template macros on the south edge, flops in green,
logic in blue, pins in red).

## Status

The design is **not signed off**: setup at the slow corner in the
functional mode is open, and the project's clock tree check fails on
skew and gate lead. Every other check passes. Release 1.0 is not
declared, since it rests on a SIGNOFF PASS run.

Run r15 is the latest complete `make signoff` run: main's flow at commit
`2037068` (every stage script and document that ran), from an empty
build folder, started once as `make signoff THREADS=12 DRT_THREADS=14
DRT_END_ITER=9 SIGNOFF_ARGS=--record`. It built every stage to a GDS
and the hand-off views, ran the view checks, the project's own checks
and `signoff run signoff/hfe.toml` in both modes at the SS, TT and FF
corners. The verdict was

    SIGNOFF OPEN hfe (not signed off): 27 passed; open: slack

with the rows of `signoff/pending`, and `make signoff` ended with
`failed: check-clock-tree`, the project's open item. The detailed
router ended with no violation after five iterations. The record is
`runs/r15_main_flow_signoff.rst`; `runs/signoff.csv` and the picture
are r15's. Against r13 (the previous complete run) main's flow gained
10.5 ps of setup at SS and took 4,499 cells out of the final database,
most of them hold buffers.

Since r15, main has changed in two commits, and no complete run has
used them yet:

- `da8a11b` (RTL change 4): the header takes the entering slot's fields
  as an AND-OR of the flow compare's sources and decodes each source's
  first length byte ahead of the select. No register changed: `make
  equiv` proves it equal to the RTL of r13 (12,980 register pairs), and
  sign-off's function checks, the reset simulation and the placed and
  early checks pass on it. In trial H of run r16 it took setup at
  placement (ideal clocks) from -82.9 ps (89 endpoints, 80 of them the
  pass state) to +0.1 ps
  with none failing, and setup after the tree stage's capped repair
  from -130.4 to -101.6 ps. In that trial OpenROAD stopped with an
  internal error at the end of the capped repair (section 3 of the r16
  record), so a complete run of main may stop there too. A rerun of
  that repair without the iteration cap (trial H2) went past that point
  and stood at -89.9 ps at iteration 620, still running when this
  session's records were written.
- `7fd292f`: the final layout picture is made by the final stage again.

The trials of runs r14 and r16 tried the tree (scope, cluster size,
insertion delay, gate lead), repair coverage (every endpoint after the
tree, after global routing and on the routed database), and placement
buffering; none moved the worst slack by more than 10 ps after the
tree, and none of those flow changes is in main. The
misses that remain are the R3 clock gate enables behind the header's
re-pass decision, the header's pass loop, and skew between the loop's
registers (r16 record, section 4).

The RTL was frozen at commit `c9dd937` with the outline fixed at a
187.920 x 207.360 um core (192.240 x 211.680 um die, specification
section 10.1). Three RTL changes followed, each called for by a report:
`040442a` by the sign-off comparison of the layout netlist with the RTL
(mask bit 7 driven as a constant, the header's length position cut to
its sign bit, three histories packed), `2b7fc90` to `f19b20c` by run
r12's setup misses (descriptor lane registers at R6, histories filled
from R4, early flow compares), and `da8a11b` by trial H's placed paths.
r15 carries the first two, with 46.21% starting utilization in the same
outline.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 0.909 ns | setup -124.0 ps at SS (556 of 25,098 endpoints, -24.09 ns in all); +125.4 ps at TT, +202.1 ps at FF | r15 sign-off | open |
| Hold | 8 ps uncertainty | +25.3 ps at SS, +15.1 ps at TT, +4.0 ps at FF, both modes | r15 sign-off | met |
| Ring clock | 8 ns | met at every corner | r15 sign-off | met |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | 50.2 ps; port registers within 41.9 ps of the mean at SS (limit 45.45) | r15 sign-off clocks | met |
| Clock tree targets | insertion delay and skew of specification table 14; SRAM arrivals of table 15 | insertion 359.3, 270.4, 222.2 ps (met); skew 91.7, 66.5, 54.4 ps and gate lead 114.3, 84.5, 67.7 ps at SS, TT, FF; one state macro 25.6 ps early at SS, one residue macro 17.3 ps early at FF | r15 final database, `make check-clock-tree` | open |
| Beat rate, four banks | 100% | 100 | r15 sign-off bench | met |
| Beat rate, one bank | at least 50% | 50.88 | r15 sign-off goals | met |
| Latency without contention | at most 8 cycles | 8 | r15 sign-off bench | met |
| Beat rate, full beats (specification section 4.5 mix) | measured, no target | 91.74% of offered cycles, 4.15% of beats with extra passes, 508.7 Gb/s at 0.909 ns | bench run `test=full_beats,seed=12` of `8663d60`; the same figures in r15 | measured |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | r15 sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | r15 sign-off mutants | met |
| Cells (planned 47,000, ceiling 94,000) | at most 141,000 synthesized | 58,186 synthesized, 70,272 in the final database | r15 | met |
| Starting utilization | 46% | 46.21% | r15 floorplan check | met |
| Outline height to width | 1:1 to 1.25:1 | 1.10 | r15 floorplan check | met |
| Die area goal | at most 40,694 um2 | 40,693.4 | r15 sign-off goals | met |
| SLVT share | at most 35% | 8.9% of 70,272 | r15 final database | met |
| Approved cells only | all | all approved | r15 final database and netlist | met |
| Scan | eight chains, chain 7 on ring_clk behind a lockup latch | chains of 1,477 to 1,482 flops traced port to port; SCAN SHIFT PASS on all eight (routed netlist) | r15 | met |
| Reserved M7 tracks free | every third track | no block metal on any reserved track (final database and LEF abstract) | r15 | met |
| Power | workload at 0.909 ns | 61.75 mW at TT (macros 27.9 mW, each above the assumed 3, 2 and 2.5 mW) | r15 sign-off power | measured |
| Static IR drop | at most 2.5% per rail | VDD 1.18%, VSS 1.75% | r15 sign-off ir | met |
| Routing, DRC, LVS | clean | no router violation; no DRC marker in the rules judged (88 of 440 windows); LVS clean | r15 sign-off | met |
| Electrical | Liberty and SDC limits, a buffer at every port | every limit met, every port buffered | r15 sign-off | met |
| RTL against layout | equal | 7 of 7 items (12 of 37,243 points on random cycles) | r15 sign-off rtl | met |
| Views | standalone SDC and Liberty models within tolerance of the flat block | every view check passed, each faulty copy failed | r15 `make views-check` | met |
| Sign-off | SIGNOFF PASS | 27 checks pass; open: slack | r15 | open |

The open items are listed with their figures in `signoff/pending`:
`hfe:slack`, and the project's own `clock-tree`. The sign-off command
measures clock-pin slew itself; the mode SDCs set no slew limit on clock
paths, so the project has no clock slew script of its own. The setup
target has now been missed by more than three different attempts (r13's
RTL change and repairs after the tree; r14's tree trials, third RTL
change and ECO repair; r16's buffering, gate copy and repair trials),
each recorded with its cause; RTL change 4 is the first of the next
attempt, which goes on in the RTL of the header's pass loop and the R3
gate enables.

## Tools

The project needs these installed tools. None is copied into the
repository.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off (every check of function, logic, timing, layout and decks) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, grid, placement, scan stitching, clock tree, routing, views |
| KLayout | GDS streaming (the platform's `def2stream.py`) and the layout picture |
| Verilator | testbench |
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
| `make eco` | setup and hold repair on the extracted wires of the routed database and ECO routing (`build/pnr/5_3_eco.odb`); not yet in the chain to the final database |
| `make check-clock-tree` | insertion delay, skew, gate lead and SRAM clock arrivals of the final database at SS, TT and FF against specification section 10.5 (`make check-clock-tree-bad` shows it failing on a faulty copy) |
| `make views-check` | standalone SDC views and Liberty models timed against the flat block, and the hand-off check of approved cells and reserved M7 tracks on the final database, netlist and abstract (`make views-check-bad` shows each failing on its faulty input) |
| `make equiv` | register-paired induction proof of the RTL against a reference commit (`EQUIV_GOLD`); `make equiv-bad` shows it failing on a faulty copy |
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
