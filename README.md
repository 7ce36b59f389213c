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

![Signed-off base layout, cells by kind: flops blue, logic green, clock buffers red, SRAMs grey](runs/images/closing_rev5_small.png)

## Status

**Release 1.0**, tagged `v1.0`. Both revisions are **signed off**. Each has
a sign-off with `--record` that ended SIGNOFF PASS, DRC with the kit's
extra rules included, and a release sign-off (`make release`) that also
ended SIGNOFF PASS; the project's scan flush, layout, pin, four-state and
revision checks pass on the same databases.

- The base was rebuilt from an empty `build/` by `make signoff` at commit
  `95d4775` and recorded there. Its release run is at commit `6f376e6`.
- The band threshold revision was laid out on that base by `make
  eco-signoff` at commit `95d4775`, run beside the base's sign-off, and
  recorded from commit `98c0f25` (a second run of the same sign-off
  command, the first having been stopped before its DRC ended). Its release run started at
  commit `dbd1c93` with the `runs/signoff.csv` that the recorded run had
  just written, committed unchanged in `96d1bea`.

The kit's density rules, which sign-off's configuration leaves out, fail on
both revisions for want of fill and are left to the chip (see Open below).

## Targets and results

Figures come from RTL revision 5 (commit `3fe3c39`), laid out from an empty
`build/` at commit `95d4775` by `make signoff` (then the base alone) and
`make eco-signoff` (run record `runs/closing_rev5.rst`). The base is variant
`final`, with its figures from its recorded sign-off. The band
threshold revision is variant `eco` with `eco/rtl.patch`, with its figures
from its recorded sign-off, the flow's report and the project's checks.
Setup and hold are at sign-off's slow, typical and fast corners with
extracted parasitics, 5% OCV, 3% setup uncertainty and 50 ps hold
uncertainty.

| target | required | base | band threshold revision | status |
|---|---|---|---|---|
| throughput, sustained workload | at most 22.8 cycles a block | 20.576 cycles a block (`workload` case) | 16.133 cycles a block at threshold 4 (`workload` case of the patched bench) | met |
| function | traces equal to the model, cycle for cycle | 12 of 12 bench cases; gate-level 24 of 24 runs, synthesized and final netlists | `bench` and `gatesim` pass on the patched copy and the revision's netlists | met |
| core_clk setup, 133 MHz | slack at least 0 | +0.116 ns at slow, 0 failing endpoints | +0.120 ns at slow, 0 failing endpoints | met |
| mem_clk setup, 150 MHz | slack at least 0 | +1.296 ns at slow (`make report`) | +1.296 ns at slow (`make report`) | met |
| hold, every corner, both modes | slack at least 0 | +0.018 ns at fast | +0.042 ns at fast | met |
| fetch loop | positive slack at sign-off's slow corner | +0.242 ns to registers, +1.541 ns to the window SRAM addresses | +0.242 ns to registers, +0.661 ns to the window SRAM addresses | met |
| port budgets | constrained from the mean clock arrival | `constrained`, `sdc` and port skew pass | `constrained`, `sdc` and `clocks` pass | met |
| pass-through | exactly two `mem_clk` stages | 144 of 144 bits (`scripts/check_layout.tcl`) | 144 of 144 bits, the base's flops unchanged (`scripts/check_eco.tcl`) | met |
| outline | 1.6:1, long side east-west | core 2,054.40 x 1,285.20 um (1.599:1), die 2,085.12 x 1,315.44 um (2.743 mm2, within the locked 2.70 to 2.76) | the base's | met |
| utilization | 52% | 54.2% (cells 859,719 um2, SRAMs 570,676 um2) | 54.2% (cells 859,949 um2) | 2.2 points over, in the locked outline |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5; `routing` passes | `routing` passes | met |
| static IR drop | at most 3% per rail | 0.23% (2.7 mV) | `ir` passes | met |
| slew, capacitance, fanout | within Liberty and the SDC | 0 pins over at every corner; worst slew 0.548 ns at an SRAM `A_DIN` (at most 0.595) | `electrical` passes, 19 of 19 items | met |
| clock slew | at most 150 ps at typical | 148.7 ps | `clocks` passes; clock tree frozen but for the 3 renamed spares | met |
| size | about 31,000 cells | 36,467 function cells, 48,701 placed (`doc/floorplan.rst`) | 19 cells added, 3 removed (`scripts/check_eco.tcl`) | reported |
| scan | eight `core_clk` chains and one `mem_clk` chain | flushed in simulation (`make scan-flush`), 8 x 758 or 759 and 290 flops | flushed, the 3 new flops on the spares' chains | met |
| LVS | clean | clean | clean | met |
| DRC | clean, every rule group | 0 violations in every rule group; the kit's density rules, run apart, fail (no fill, `runs/density_probe.rst`) | 0 violations in every rule group; the density rules fail as on the base | met but density |
| antennas | clean | clean | clean | met |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `coverage` passes | met |
| mutants | 26 of 30 and 14 of 20 caught | 93.3% and 80% | `mutants` passes | met |
| ECO disturbance | cells added plus moved at most 400 | not applicable | 26 (`eco_cells_touched`: 14 added, 12 moved); `scripts/check_eco.tcl`, which counts each renamed spare as added, finds 19 and 12, a difference not traced cell by cell | met |
| power | reported | 68.3 mW on the workload | 66.9 mW on the workload at threshold 4 | reported |

## What is closed and what is open

Closed on the base: function, bench, model, coverage, mutants, gate-level
simulation, equivalence, LVS, DRC in the rules that sign-off runs (density
open, below), crossings, constraints, setup and hold at every corner in both
modes, slew, capacitance and fanout, clock slew, the fetch loop, placement,
macros, the grid and IR drop, routing, antennas and parasitics, with the scan
flush, the layout and pin checks and the four-state check on the same
database.

Open:

- **Utilization** is 54.2% against the plan's 52%, since revision 5 added
  1,068 flops in the outline that the limits hold. The layout check's window
  (45% to 55%) passes.
- **DRC density**: the sign-off configurations leave the kit's density
  rules out (the command's `[decks] density`, off for a block by default).
  `make density` runs them apart on either revision, and both fail 13 of
  them: the GDS has no fill, every metal layer is at its routing density
  (Metal2 13.8% against at least 35%), and Activ is at 29.8% against at
  least 35% with only 8.5% of the die outside cells, where the command
  allows fill. The chip's fill has to meet these rules
  (`runs/density_probe.rst`).
- The SRAM macros are black boxes in DRC and LVS.
- The ECO stage's two start-up crashes in earlier runs were not traced to a
  cause. The revision's cells added by the sign-off command (14) and by
  `scripts/check_eco.tcl` (19, which counts each of the three renamed
  spares as added) differ by five, which were not traced cell by cell
  (`runs/closing_rev5.rst`).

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
| `make check` | the test command, which `.ci/run` calls: model tests for both revisions, generated cases, four-state simulation of both revisions, function sign-off (design, bench, coverage, mutants), placement of a CI variant, early sign-off, floorplan, scan flush and pin checks |
| `make place`, `make cts`, `make grt`, `make route` | the flow up to that stage in `build/flow`, variant `base`; `THREADS` pins the thread count (default 8, at which the recorded runs were made) |
| `make finish` | the routed-database ECO stage on the base route (sizing, hold, clock sinks, open nets), fill and GDS, in variant `final` |
| `make signoff` | every result from the committed files: the whole flow, the base's full sign-off with `--record` and its scan flush, layout, pin and four-state checks (`make base-signoff`), then `make eco-signoff` and `make views` |
| `make eco-model-test`, `make eco-bench` | the band threshold revision's model tests and bench on the patched copy in `build/eco` |
| `make eco-layout`, `make eco-signoff` | the band threshold revision on the finished base from the spare cells, and its sign-off with `--record` and its checks against the base |
| `make views` | the hand-off views of both revisions in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, SPEF per sign-off corner and SDC per mode |
| `make release` | the release sign-off (`--release`) of both revisions, after `make signoff` has recorded them |
| `make density DENSITY_OF=anguilla_occ` | the kit's DRC deck with its density rules on a revision's GDS (`anguilla_occ` or `anguilla_occ_eco`), apart from sign-off; it fails, see `runs/density_probe.rst` |
| `make report STAGE=6_final VARIANT=final` | a timing report of a stage's database on sign-off's corner parasitics, with the fetch loop's slack |
| `make picture STAGE=3_place` | a picture of a stage's database in `build/pictures` |

`build/` can be a link to a folder elsewhere. A clean `make signoff` takes
about twelve hours on 15 cores at `THREADS=8`: about two to the base's GDS,
about four for each recorded sign-off, most of it the kit's latch-up rules on
one core, and about one for the revision's layout.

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
