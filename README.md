# Anguilla-OCC

Anguilla-OCC is the vector-edge occlusion classifier of a 1080p TV frame-rate
converter. It reads the motion estimator's 8x8-block vectors, finds the blocks
where the vector field breaks, sizes the band of covered or uncovered
background at the interpolation phase, and for band blocks compares luma of
the previous and next input frames to choose each band pixel's source. It also
carries the memory controller's 144-bit read-return bus from west to east
through two `mem_clk` register stages. The block is built flat in IHP SG13G2
at 133 MHz, with eight SRAM macros, full scan and clock gating. A second
revision adds the band threshold of requirement 8 as a functional ECO on the
routed base.

![Routed layout, cells by kind: flops blue, logic green, clock buffers red, SRAMs grey](runs/images/route_rev5_small.png)

## Status

The block is **not signed off**. The base revision's last sign-off
(`signoff run signoff/anguilla_occ.toml`, every group but DRC, with
`--record` into `runs/signoff.csv`) ended SIGNOFF FAIL on two groups:
three SRAM write-data pins over their slew limit by at most 5.3 ps, and three
clock pins at 160.6 ps against 150 ps at the typical corner. Its DRC run had
not finished when this was written. Every other group passed, setup and hold
among them. The band threshold revision was laid out from the spare cells
(13 cells touched, equivalent to the patched RTL, 16.133 cycles a block at
threshold 4) but misses setup by 3.121 ns on the fetch decision loop
(`runs/route_rev5.rst`). No release has been made.

## Targets and results

Figures come from RTL revision 5 (commit `3fe3c39`), laid out by the flow of
commit `600a4b4` in variants `base` (to routing) and `final` (the routed ECO
stage and finishing), and signed off as above (run record
`runs/route_rev5.rst`). Setup and hold are at sign-off's slow, typical and
fast corners with extracted parasitics, 5% OCV, 3% setup uncertainty and
50 ps hold uncertainty.

| target | required | measured | status |
|---|---|---|---|
| throughput, sustained workload | at most 22.8 cycles a block | 20.576 cycles a block (`workload` case) | met |
| function | traces equal to the model, cycle for cycle | 12 of 12 bench cases; gate-level 24 of 24 runs on both netlists | met |
| core_clk setup, 133 MHz | slack at least 0 | +0.116 ns at slow, 0 failing endpoints | met |
| mem_clk setup, 150 MHz | slack at least 0 | +1.306 ns at slow | met |
| hold, every corner, both modes | slack at least 0 | +0.022 ns at fast | met |
| fetch loop | positive slack at sign-off's slow corner | +0.242 ns to registers, +1.456 ns to the window SRAM addresses | met |
| port budgets | constrained from the mean clock arrival | `constrained`, `sdc` and port skew pass | met |
| pass-through | exactly two `mem_clk` stages | 144 of 144 bits (`scripts/check_layout.tcl`) | met |
| outline | 1.6:1, long side east-west | core 2,054.40 x 1,285.20 um (1.599:1), die 2,085.12 x 1,315.44 um (2.743 mm2, within the locked 2.70 to 2.76) | met |
| utilization | 52% | 54.2% (cells 859,674 um2, SRAMs 570,676 um2) | over by 2.2 points, in the locked outline |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5; `routing` passes | met |
| static IR drop | at most 3% per rail | 0.23% | met |
| slew, capacitance, fanout | within Liberty and the SDC | 3 SRAM `A_DIN` pins over slew at slow (0.6005 ns against 0.5952) | open |
| clock slew | at most 150 ps at typical | 160.6 ps on 3 ring-entry registers behind clock gates | open |
| size | about 31,000 cells | 36,467 function cells, 48,713 placed (`doc/floorplan.rst`) | reported |
| scan | eight `core_clk` chains and one `mem_clk` chain | chains by clock gate, flushed in simulation (`make scan-flush`) | met |
| LVS | clean | clean | met |
| DRC | clean, every rule group | the final layout's run had not finished: eight of nine groups ended with no marker, extra4 still running; layout A of the same base route was clean in all nine groups (`runs/route_rev5.rst`) | open |
| antennas | clean | clean | met |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | met |
| mutants | 26 of 30 and 14 of 20 caught | 93.3% and 85% | met |
| power | reported | 68.3 mW on the workload | reported |

## What is closed and what is open

Closed on the recorded layout: function, bench, model, coverage, mutants,
gate-level simulation, equivalence, LVS, crossings, constraints, setup and
hold at every corner in both modes, the fetch loop, placement, macros, the
grid and IR drop, routing, antennas and parasitics. The flow's timing now
equals sign-off's: the flow reads each corner's wires with sign-off's
capacitance scaling (`runs/timing_gap.rst`), and its routed report read
+0.116 ns, as sign-off did.

Open, each with its row in `signoff/pending`:

- **Slew** on three vector SRAM write-data pins, by at most 5.3 ps. The
  routed ECO stage sizes drivers against the Liberty limit of these pins
  without margin.
- **Clock slew** of 160.6 ps on three ring-entry registers that stand about
  200 um from their gated tree's buffer. The ECO stage's step that gives such
  registers a clock buffer of their own did not find its pins on the recorded
  layout (RSZ-3015) and inserted none; the step is fixed in the present flow
  but has not been run on the base.
- **DRC** of the recorded layout: the run had not finished. Eight of the
  nine rule groups had ended with no marker (the Metal1 group among them) and
  the longest, extra4, was still running. An earlier
  layout of the same base route (layout A in `runs/route_rev5.rst`, before
  the ECO stage's later changes) passed every rule group of the deck with no
  marker.
- **Utilization** is 54.2% against the plan's 52%, since revision 5 added
  1,068 flops in the outline that the limits hold.
- **Band threshold revision**: setup -3.121 ns at slow on the fetch decision
  loop (the width register's new wire to the spare compare, 359 fF, and the
  gated class into the take), because the ECO stage's repair timed the new
  nets without wires; the renamed spare flops in the frozen clock tree (now
  excepted in its configuration, not run again); the base's clock and slew
  items; no DRC run. Equivalence, gate-level simulation, the bench, mutants,
  LVS, IR and the 400-cell limit (13) pass.

## Tools you need

- the machine's `signoff` command, which is the project's sign-off
  (`signoff run signoff/anguilla_occ.toml`); only `SIGNOFF PASS` counts as
  signed off
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`), with
  OpenROAD and Yosys on the path
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`
- Verilator, Icarus Verilog, Python 3, KLayout and GNU make

## Building and checking

| command | what it does |
|---|---|
| `make check` | the test command, which `.ci/run` calls: model tests for both revisions, generated cases, four-state simulation, function sign-off (design, bench, coverage, mutants), placement of a CI variant, early sign-off, floorplan, scan flush and pin checks |
| `make place`, `make cts`, `make grt`, `make route` | the flow up to that stage in `build/flow`, variant `base`; `THREADS` pins the thread count (default 8, at which the recorded runs were made) |
| `make finish` | the routed-database ECO stage on the base route (sizing, hold, clock sinks, open nets), fill and GDS, in variant `final` |
| `make signoff` | the whole flow, then the full sign-off with `--record`, the scan flush, the layout and pin checks and the four-state check |
| `make eco-model-test`, `make eco-bench` | the band threshold revision's model tests and bench on the patched copy in `build/eco` |
| `make eco-layout`, `make eco-signoff` | the band threshold revision on the finished base from the spare cells, and its sign-off and checks against the base |
| `make views` | the hand-off views of both revisions in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, SPEF per sign-off corner and SDC per mode |
| `make report STAGE=6_final VARIANT=final` | a timing report of a stage's database on sign-off's corner parasitics, with the fetch loop's slack |
| `make picture STAGE=3_place` | a picture of a stage's database in `build/pictures` |

`build/` can be a link to a folder elsewhere. Every result is rebuilt from the
committed files by `make signoff` and `make eco-signoff`. The recorded base
layout was built stage by stage with these targets; the ECO stage's
open-net reroute ran twice on it, the first time before the tie cell move was
added, so a clean rebuild differs from it in a few nets, and the fixed clock
step will add clock buffers.

## Documents

- `doc/plan.rst`: the specification, with pipeline timing, memories, clocks,
  floorplan, the RTL freeze and the band threshold revision
- `doc/interface.rst`: ports, packets, results and reset behaviour
- `doc/integration.rst`: how to connect the block, for both revisions
- `doc/floorplan.rst`, `doc/layout_checks.rst`: the floorplan's derivation,
  the size account and the layout checks that sign-off does not make
- `doc/model.rst`, `doc/verification.rst`: the reference model, the cases, the
  testbench, the scan flush and the surviving mutants
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: run records, `runs/fetch_loop.csv` (the fetch loop's slack for each
  RTL revision) and `runs/signoff.csv`
- `signoff/pending`: every sign-off item that is not met, with its figure
