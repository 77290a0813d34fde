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

The picture is the final database of run r13 (residue macros on the
north edge, state and template macros on the south edge, flops in green,
logic in blue, pins in red).

## Status

The design is **not signed off**: setup at the slow corner in the
functional mode is open, and every other check passes. Run r13 is a
complete `make signoff` run from a clean clone of main (commit
`ec2d7db` for every stage that ran; documents and the open-item list
were brought to `31c144e` before its sign-off step). It built every
stage to a GDS and the hand-off views, ran the project's own checks, and
ran `signoff run signoff/hfe.toml` in both modes at the SS, TT and FF
corners. The verdict was

    SIGNOFF OPEN hfe (not signed off): 27 passed; open: slack

with the one row of `signoff/pending`. The detailed router ended with no
violation after five iterations (`make signoff THREADS=12 DRT_THREADS=14
DRT_END_ITER=9`). The record is `runs/r13_closure_pass.rst`, and
`runs/signoff.csv` holds its figures.

Since r13, main has changed the flow and added checks that no complete
run has used yet, so r13's figures below are those of commit `ec2d7db`,
not of main. The trials of run r14 (`runs/r14_tree_and_repair_trials.rst`)
judged the changes after the clock tree or on r13's routed database:

- gate copies made before scan stitching, each chain taking a cluster's
  flops in one run, and each SRAM clock pin hung on the ungated branch
  that meets its arrival target (specification section 10.5);
- setup repair after global routing, and an ECO stage that repairs every
  failing endpoint on the extracted wires of the routed database and
  routes the changed nets (`make eco`). On r13's routed database its
  repair took setup at SS from -134.5 to -83.8 ps by its own estimate
  and the failing endpoints from 626 to 112, but its detailed routing
  from a fresh session counted 1,816,307 violations at 90% of its first
  iteration, so the stage is kept out of the chain to the final
  database;
- the clock tree check (`make check-clock-tree`), which r13's tree fails
  on skew and gate lead at every corner, and standard cells counted by
  origin from the database at each stage;
- standalone SDC views, a Liberty model check and the hand-off check of
  approved cells and reserved M7 tracks (`make views-check`), and the
  full-beat bench run.

A third RTL change, which opened the R3 clock gates on `advance_back`
with hold muxes on the re-pass decision, was proven equivalent to r13's
RTL and then withdrawn (`77f0e1a`), because its hold muxes made the R3
window registers the worst class after the tree. The RTL of main is
r13's.

The RTL was frozen at commit `c9dd937` with the outline fixed at a
187.920 x 207.360 um core (192.240 x 211.680 um die, specification
section 10.1). Two RTL changes followed, each called for by a report:
`040442a` by the sign-off comparison of the layout netlist with the RTL
(mask bit 7 driven as a constant, the header's length position cut to
its sign bit, three histories packed), and `2b7fc90` to `f19b20c` by
run r12's setup misses (descriptor lane registers at R6, histories
filled from R4, early flow compares). r13 carries both, with 46.21%
starting utilization in the same outline.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 0.909 ns | setup -134.5 ps at SS (626 of 25,100 endpoints, -23.25 ns in all); +112.6 ps at TT, +196.0 ps at FF | r13 sign-off | open |
| Hold | 8 ps uncertainty | +6.1 ps at SS, +3.9 ps at TT, +3.5 ps at FF, both modes | r13 sign-off | met |
| Ring clock | 8 ns | met at every corner | r13 sign-off | met |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | 37.1 ps; port registers within 44.5 ps of the mean at SS (limit 45.45) | r13 sign-off clocks | met |
| Clock tree targets | insertion delay and skew of specification table 14; SRAM arrivals of table 15 | insertion 369.9, 282.1, 233.6 ps (met); skew 92.6, 63.4, 48.3 ps and gate lead 103.5, 77.8, 63.7 ps at SS, TT, FF; four state macros 47 to 98 ps late at SS | r13 final database, clock tree check (r14 record) | open |
| Beat rate, four banks | 100% | 100 | r13 sign-off bench | met |
| Beat rate, one bank | at least 50% | 50.88 | r13 sign-off bench | met |
| Latency without contention | at most 8 cycles | 8 | r13 sign-off bench | met |
| Beat rate, full beats (specification section 4.5 mix) | measured, no target | 91.74% of offered cycles, 4.15% of beats with extra passes, 508.7 Gb/s at 0.909 ns | bench run `test=full_beats,seed=12` of `8663d60` | measured |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | r13 sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | r13 sign-off mutants | met |
| Cells (planned 47,000, ceiling 94,000) | at most 141,000 synthesized | 58,186 synthesized, 74,771 in the final database | r13 | met |
| Starting utilization | 46% | 46.21% | r13 floorplan check | met |
| Outline height to width | 1:1 to 1.25:1 | 1.10 | r13 floorplan check | met |
| SLVT share | at most 35% | 7.1% of 74,771 | r13 final database | met |
| Approved cells only | all | all approved | r13 final database | met |
| Scan | eight chains, chain 7 on ring_clk behind a lockup latch | chains of 1,477 to 1,482 flops traced port to port; SCAN SHIFT PASS on all eight (routed netlist) | r13 | met |
| Reserved M7 tracks free | every third track | no block metal on any of 1,002 tracks (final database and LEF abstract) | r13 | met |
| Power | workload at 0.909 ns | 61.6 mW at TT (macros 27.9 mW, each above the assumed 3, 2 and 2.5 mW) | r13 sign-off power | measured |
| Static IR drop | at most 2.5% per rail | VDD 1.19%, VSS 1.77% | r13 sign-off ir | met |
| Routing, DRC, LVS | clean | no router violation; no DRC marker in the rules judged (88 of 440 windows); LVS clean | r13 sign-off | met |
| Electrical | Liberty and SDC limits, a buffer at every port | every limit met, every port buffered | r13 sign-off | met |
| RTL against layout | equal | 7 of 7 items (12 of 37,243 points on random cycles) | r13 sign-off rtl | met |
| Sign-off | SIGNOFF PASS | 27 checks pass; open: slack | r13 | open |

The open item is listed with its figure in `signoff/pending`, and
`runs/r13_closure_pass.rst` gives the next steps. The sign-off command
measures clock-pin slew itself; the mode SDCs set no slew limit on clock
paths, so the project has no clock slew script of its own.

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
