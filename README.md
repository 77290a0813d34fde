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

The picture is the final database of run r12 (residue macros on the
north edge, state and template macros on the south edge, flops in green,
logic in blue, pins in red).

## Status

The design is **not signed off**. Run r12 is the first complete
`make signoff` run: from a clean clone of commit `82ab973` (with the
final-stage and GDS fixes of `b1a53a9` and `78394b5`, taken in while it
ran) it built every stage to a GDS and the hand-off views, ran the
project's own checks, and ran `signoff run signoff/hfe.toml` in both
modes at the SS, TT and FF corners. Detailed routing was capped at two
iterations (`make signoff DRT_END_ITER=1`) so that the run ended in a
bounded time. The verdict was SIGNOFF FAIL: nine checks failed only on
rows of `signoff/pending` that r11 had left for them and that r12 no
longer needed (every other item of them passed), and rtl, routing, drc,
lvs, slack, electrical and record are open. Those rows were removed
after the run. A second sign-off run on the same build with `--record`
wrote `runs/signoff.csv` and ended with 22 checks passed and rtl,
routing, drc, lvs, slack and electrical open, which are the six rows of
`signoff/pending`.

The RTL was frozen at commit `c9dd937` with the outline fixed at a
187.920 x 207.360 um core (192.240 x 211.680 um die, starting
utilization 45.81%, specification section 10.1). One RTL change followed,
at commit `040442a`, called for by the sign-off comparison of the
layout netlist with the RTL (mask bit 7 driven as a constant, the header's
length position cut to its sign bit, three histories packed). It passed
that comparison and the function checks on its synthesized netlist, and
the CI dry runs of commits `2a33d3a` and `fb544e6` on clean clones
passed. A second RTL change (commits `2b7fc90` to `f19b20c`) answers
r12's worst setup paths, and the flow now buffers every port and repairs
setup and hold after the clock tree (`38fd864`). Run r13, a clean clone
of these commits, has taken both through the clock tree and global
routing: setup -112.1 ps and hold -15.2 ps after the tree, setup
-143.5 ps and hold -1.0 ps on global-route estimates at SS, no overflow
(`runs/README.rst`). Its detailed routing and sign-off had not ended at
this commit, so the figures below are still r12's, on the RTL of the
freeze.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 0.909 ns | setup -336.4 ps at SS (1,398 endpoints, -109.9 ns in all); +6.5 ps at TT, +194.0 ps at FF; no timing repair after the tree | r12 sign-off | open |
| Hold | 8 ps uncertainty | -72.1 ps at SS, -56.6 ps at TT, -49.1 ps at FF (stream inputs into the ingress slots) | r12 sign-off | open |
| Ring clock | 8 ns | met at every corner | r12 sign-off | met |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | 32.0 ps; port registers within 24.7 ps of the mean (limit 45.5) | r12 sign-off clocks | met |
| Beat rate, four banks | 100% | 100 | r12 sign-off bench | met |
| Beat rate, one bank | at least 50% | 50.88 | r12 sign-off bench | met |
| Latency without contention | at most 8 cycles | 8 | r12 sign-off bench | met |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | r12 sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | r12 sign-off mutants | met |
| Cells (planned 47,000, ceiling 94,000) | at most 141,000 synthesized | 56,937 synthesized, 63,647 placed | r12 | met |
| Starting utilization | 46% | 45.81% | r12 floorplan check | met |
| Outline height to width | 1:1 to 1.25:1 | 1.10 | r12 floorplan check | met |
| SLVT share | at most 35% | 8.9% of 63,647 | r12 final database | met |
| Approved cells only | all | all approved | r12 final database | met |
| Scan | eight chains, chain 7 on ring_clk behind a lockup latch | chains of 1,474 to 1,477 flops traced port to port; SCAN SHIFT PASS on all eight (routed netlist) | r12 | met |
| Reserved M7 tracks free | every third track | no block metal on any of 1,002 tracks (final database and LEF abstract) | r12 | met |
| Power | workload at 0.909 ns | 57.7 mW at TT (macros 27.9 mW, 3.10 mW each, above the assumed 3, 2 and 2.5 mW) | r12 sign-off power | measured |
| Static IR drop | at most 2.5% per rail | VDD 1.27%, VSS 1.65% | r12 sign-off ir | met |
| Routing, DRC, LVS | clean | 1,386 router markers and 91 shorts after two iterations; 57 DRC markers; 60 LVS shorts | r12 sign-off | open |
| Electrical | Liberty and SDC limits, a buffer at every port | 6 pins over the slew limit; 617 ports without a buffer | r12 sign-off | open |
| Sign-off | SIGNOFF PASS | 22 checks pass; open: rtl, routing, drc, lvs, slack, electrical | r12 | open |

What is open is listed with its figure in `signoff/pending`, and
`runs/r12_first_signoff_run.rst` gives the misses by class as the closure
plan. The project's floorplan check stopped on r12's routed database in
the `make signoff` run (a Tcl binding it used takes no arguments); the
script was fixed at `71eb10c` and rerun by hand on that database, where
every target was met. The sign-off command measures clock-pin slew
itself; the mode SDCs set no slew limit on clock paths, so the project
has no clock slew script of its own.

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
from the mean clock arrival, so a user of the SDC views needs it too.

## Use

The test command, run by CI through `.ci/run`, is

    make test

It runs sign-off's function checks on the RTL and testbench (bench,
coverage and mutants), the flow through detailed placement with the
project's placement checks, sign-off's early checks on the placed
database, and the four-state reset simulation.

| Target | Result |
|---|---|
| `make synth` | approved cell list and the mapped netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan flop swap, global placement, scan stitching and detailed placement in `build/pnr/` |
| `make gds` | clock tree, global and detailed routing, fillers, final database and GDS (`build/pnr/6_final.gds`) |
| `make views` | hand-off views in `build/views/`: netlists, SPEF, Liberty at SS and FF, LEF abstract, SDC, GDS |
| `make signoff` | everything to GDS, the views, the project's own checks and `signoff run signoff/hfe.toml`; `DRT_END_ITER=N` makes N (counted from 0) the detailed router's last iteration (default 64), `DRT_THREADS` sets the router's threads (default `THREADS`), `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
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
| `doc/` | specification, interface, design review, models |
| `runs/` | run table and records |
