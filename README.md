# Ozieri-HFE

Ozieri-HFE is the header field extractor of one 400G port of a storage and
RDMA NIC. It takes 512-bit AXI4-Stream beats from the flow classifier,
keeps a parse context for each of 1,024 flows in four SRAM banks, finds the
NVMe/TCP and RDMA headers in each flow's byte stream and emits one field
record per extraction lane per cycle. Templates, protocol classes and flow
contexts are loaded over an 8-bit register ring on its own clock. The
block is one flat level, `hfe`, in ASAP7 at 1.1 GHz with nine SRAM macros
and three extraction lanes.

![Placed design](runs/place.png)

The picture is the placed database of run r11 (residue macros on the
north edge, state and template macros on the south edge, flops in green).

## Status

The design is **not signed off**, and the RTL is **frozen** at commit
`c9dd937` with the outline fixed at a 187.920 x 207.360 um core
(192.240 x 211.680 um die, starting utilization 45.81%, specification
section 10.1). Run r11, the first pass through every stage, reached
global routing and a first detailed-routing iteration on that RTL; the
router had not finished when the session ended, so there is no GDS and no
complete sign-off run yet. The sign-off checks that need only the netlist
and placement were run on r11's global-route database, whose netlist is
the final one less the fillers. The figures below come from r11, whose
stages ran the scripts of commit `6250a18` and the detailed-routing
option fix committed after it (the floorplan script's comment on the
frozen figures changed after r11's floorplan). Commit `cf3a173` then
changed the electrical repair and supply connection of the later stages,
tried through global routing only (run record r11, section 4). The bench, coverage and
mutant figures are from the CI dry run of commit `d17551a` on a clean
clone.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 0.909 ns | setup -372.4 ps, total -164.0 ns at SS after global route (propagated clocks, estimated wires, 5% OCV; estimate, typical-only macro views); no timing repair after the tree | r11 | open |
| Hold | 8 ps uncertainty, FF | -82.5 ps (stream inputs, scan inputs) | r11 | open |
| Ring clock | 8 ns | no failing ring_clk endpoint at global route | r11 | open until sign-off |
| Beat rate, four banks | 100% | 100 | bench `workload` | met |
| Beat rate, one bank | at least 50% | 50.88 | bench `one_bank` | met |
| Latency without contention | at most 8 cycles | 8 | bench `workload` | met |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off mutants | met |
| Cells (planned 47,000, ceiling 94,000) | at most 141,000 synthesized | 56,937 | r11 synthesis | met |
| Starting utilization | 46% | 45.81% | r11 floorplan | met |
| Outline height to width | 1:1 to 1.25:1 | 1.10 | r11 | met |
| SLVT share | at most 35% | 8.9% of 63,638 | r11, global route | met |
| Approved cells only | all | all approved | r11, global route | met |
| Scan | eight chains, chain 7 on ring_clk behind a lockup latch | chains of 1,474 to 1,477 flops traced port to port; SCAN SHIFT PASS on all eight | r11, global-route netlist | met |
| Reserved M7 tracks free | every third track | no block metal on any of 1,002 tracks at global route | r11 | open until routing ends |
| Static IR drop | at most 2.5% per rail | not run | | open |
| Sign-off | SIGNOFF PASS at both corners | on the global-route database: gatesim, equiv, crossings, macros, placement and size pass; rtl, structure and grid fail; timing, routing, power, IR, DRC and LVS not reached | r11 | open |

What is open is listed with its figure in `signoff/pending`, and
`runs/r11_first_full_pass.rst` gives the misses by class as the closure
plan. The sign-off command measures clock-pin slew itself; the mode SDCs
set no slew limit on clock paths, so the project has no clock slew script
of its own.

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
| `make signoff` | everything to GDS, the views, the project's own checks and `signoff run signoff/hfe.toml` |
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
