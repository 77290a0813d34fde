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

The picture is the final database of run r17 (residue macros on the
north edge, state and template macros on the south edge, flops in green,
logic in blue, pins in red).

## Status

The design is **not signed off**. In the latest complete run (r17)
setup at the slow corner in the functional mode is open, hold at the
fast corner misses by 0.56 ps on one endpoint, sign-off's clocks check
fails on the port registers' spread and one clock pin's slew, the
project's clock tree check fails on skew, gate lead and four SRAM
clock arrivals, and the project's Liberty model check misses on one
arc. Every other check passes. Release 1.0 is not declared, since it
rests on a SIGNOFF PASS run.

Run r17 is the latest complete `make signoff` run: main at commit
`a8cea46` (RTL change 4, and the tree stage's setup repair without its
iteration cap), every stage script and document that ran being that
commit's. Its build folder was seeded with trial H's databases up to
detailed placement, made by the same scripts from the same RTL (the
flow's stage hashes kept them); from the clock tree on it was started
once as `make signoff THREADS=12 DRT_THREADS=14 DRT_END_ITER=9
SIGNOFF_ARGS=--record`, with an empty home folder. It built every stage
to a GDS and the hand-off views, ran the view checks, the project's own
checks and `signoff run signoff/hfe.toml` in both modes at the SS, TT
and FF corners. The verdict was

    SIGNOFF FAIL hfe (not signed off): 26 passed; failed: clocks; open: slack

with the rows of `signoff/pending` of that commit (which listed only
`hfe:slack`), and `make signoff` ended with `failed: views signoff
check-clock-tree`. The detailed router ended with no violation after
its seventh iteration. The record is `runs/r17_rtl_change4_signoff.rst`;
`runs/signoff.csv` and the picture are r17's. Against r15 setup at SS
went from -124.0 to -81.8 ps, with 305 failing endpoints against 556
and -6.55 ns against -24.09, but three checks that passed in r15 now
miss by a little: hold at FF by 0.56 ps on one endpoint, and the clocks
check on the port registers' spread (63.7 ps against 45.45, the reset
synchronizer's flops on a late leaf) and on one clock pin's slew at TT
(70.8 ps against 60); the project's Liberty model check misses by up
to 0.48 ps on one arc (`views-model` in `signoff/pending`).

Since r17, main has changed in three flow commits, judged after the
tree stage in the trials of run r18 (`runs/r18_clock_tree_trials.rst`)
and not yet in a complete run:

- `856b77d` and `61cfb4c`: the clock tree's cells are kept out of the
  setup repairs after the tree and after global routing (in r17 the
  repair had swapped 31 buffers of the gated tree to SLVT, bringing the
  gated registers about 40 ps ahead of the ungated ones), and the
  ungated registers' delay chain is trimmed to the gated registers'
  median arrival. The global-route stage keeps its 300-iteration cap:
  without it the repair was still running at iteration 550. Trials T
  and T2: after the tree stage 353 failing endpoints and -7.0 ns against
  r17's 548 and -16.7 ns, with every class but the R3 gate enables
  within -55 ps.
- `484e057`: the copies of the R3 gates and of the pass state's gate are
  put on one clock arrival. Trial T3: after the tree stage -91.0 ps,
  293 failing endpoints, -5.7 ns.

What remains after the tree stage in T3 is the R3 gate enables (-91 ps,
23 endpoints): 80 to 90 ps of gate lead and the gate's 50 ps setup on a
loop from the R3 registers through the header's re-pass decision back
to their own gates. Trial M4 (small gate copies) cut the lead to about
50 ps without moving that class; the re-pass decision a stage earlier
in the RTL is the remaining fix.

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
| Core clock | 0.909 ns | setup -81.8 ps at SS (305 of 25,082 endpoints, -6.55 ns in all); +124.5 ps at TT, +203.9 ps at FF | r17 sign-off | open |
| Hold | 8 ps uncertainty | +14.8 ps at SS, +7.1 ps at TT, -0.56 ps at FF on one endpoint (u_ctx_ctrl.cap_state[2] to d_state[2]), both modes | r17 sign-off | open |
| Ring clock | 8 ns | met at every corner | r17 sign-off | met |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers near the mean | 70.8 ps on one pin (u_core_reset.u_sync.first_stage); port registers within 63.7 ps of the mean at SS (limit 45.45; r15: 50.2 and 41.9 ps) | r17 sign-off clocks | open |
| Clock tree targets | insertion delay and skew of specification table 14; SRAM arrivals of table 15 | insertion 384.0, 291.5, 241.9 ps (met); skew 116.6, 79.5, 61.3 ps and gate lead 111.5, 83.2, 67.5 ps at SS, TT, FF; two state macros 67.9 and 66.9 ps and two residue macros 33.1 and 31.8 ps late at SS | r17 final database, `make check-clock-tree` | open |
| Beat rate, four banks | 100% | 100 | r17 sign-off bench | met |
| Beat rate, one bank | at least 50% | 50.88 | r17 sign-off goals | met |
| Latency without contention | at most 8 cycles | 8 | r17 sign-off bench | met |
| Beat rate, full beats (specification section 4.5 mix) | measured, no target | 91.74% of offered cycles, 4.15% of beats with extra passes, 508.7 Gb/s at 0.909 ns | bench run `test=full_beats,seed=12` of `8663d60`; the same figures in r17 | measured |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | r17 sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | r17 sign-off mutants | met |
| Cells (planned 47,000, ceiling 94,000) | at most 141,000 synthesized | 58,536 synthesized, 71,949 in the final database | r17 | met |
| Starting utilization | 46% | 46.32% | r17 floorplan check | met |
| Outline height to width | 1:1 to 1.25:1 | 1.10 | r17 floorplan check | met |
| Die area goal | at most 40,694 um2 | 40,693.4 | r17 sign-off goals | met |
| SLVT share | at most 35% | 11.6% of 71,949 | r17 final database | met |
| Approved cells only | all | all approved | r17 final database and netlist | met |
| Scan | eight chains, chain 7 on ring_clk behind a lockup latch | chains of 1,477 to 1,482 flops traced port to port; SCAN SHIFT PASS on all eight (routed netlist) | r17 | met |
| Reserved M7 tracks free | every third track | no block metal on any reserved track (final database and LEF abstract) | r17 | met |
| Power | workload at 0.909 ns | 61.70 mW at TT (macros 27.9 mW, each above the assumed 3, 2 and 2.5 mW) | r17 sign-off power | measured |
| Static IR drop | at most 2.5% per rail | VDD 1.18%, VSS 1.73% | r17 sign-off ir | met |
| Routing, DRC, LVS | clean | no router violation; no DRC marker in the rules judged; LVS clean | r17 sign-off | met |
| Electrical | Liberty and SDC limits, a buffer at every port | every limit met, every port buffered | r17 sign-off | met |
| RTL against layout | equal | 7 of 7 items (12 of 37,243 points on random cycles) | r17 sign-off rtl | met |
| Views | standalone SDC and Liberty models within tolerance of the flat block | SDC views within tolerance at six modes and corners; Liberty models off by 2.40, 2.15 and 2.48 ps on the scan_out[2] setup arc at SS, TT and FF (tolerance 2.00); hand-off check passed; each faulty copy failed | r17 `make views-check` | open |
| Sign-off | SIGNOFF PASS | 26 checks pass; failed: clocks; open: slack | r17 | open |

The open items are listed with their figures in `signoff/pending`:
`hfe:slack` and `hfe:clocks`, and the project's own `clock-tree` and
`views-model`. The sign-off command measures clock-pin slew itself; the
mode SDCs set no slew limit on clock paths, so the project has no clock
slew script of its own. The setup target has now been missed by more
than three different attempts (r13's RTL change and repairs after the
tree; r14's tree trials, third RTL change and ECO repair; r16's
buffering, gate copy and repair trials; r17 with RTL change 4 and r18's
clock tree trials), each recorded with its cause. The next steps are a
complete run of main's tree changes since r17 (they move the ungated
registers, among them the reset synchronizer behind the port-register
spread, earlier; the trials measured neither that spread nor sign-off
hold), and the re-pass decision a stage earlier in the RTL for the R3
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
| `make eco` | setup repair on the extracted wires of the routed database by threshold-flavour swaps alone, no wire touched (`build/pnr/5_3_eco.odb`, specification section 10.6); `make signoff` runs it between routing and the final stage |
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
