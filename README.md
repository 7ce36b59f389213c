# Anguilla-OCC

Anguilla-OCC is the vector-edge occlusion classifier of a 1080p TV frame-rate
converter. It reads the motion estimator's 8x8-block vectors, finds the blocks
where the vector field breaks, sizes the band of covered or uncovered
background at the interpolation phase, and for band blocks compares luma of
the previous and next input frames to choose each band pixel's source. It also
carries the memory controller's 144-bit read-return bus from west to east
through two `mem_clk` register stages. The block is built flat in IHP SG13G2
at 133 MHz, with eight SRAM macros, full scan and clock gating.

![Routed layout, cells by kind: flops blue, logic green, clock buffers red, SRAMs grey](runs/images/route_rev4_small.png)

## Targets and results

The figures below come from the layout that the flow of commit `6e12b05`,
with the outline in `flow/config.mk` since commit `5fe16e2`, built from RTL
revision 4 (commit `9f0418e`) in variant `base` (run record
`runs/route_rev4.rst`, third pass). They were signed off with
`signoff run signoff/anguilla_occ.toml`, every group but DRC with `--record`
into `runs/signoff.csv`, and DRC in a run of its own. The bench figure and the
function checks come from the same runs. Setup and hold are at sign-off's slow, typical and
fast corners with 5% OCV, 3% setup uncertainty and 50 ps hold uncertainty.

| target | required | measured | status |
|---|---|---|---|
| throughput, sustained workload | at most 22.8 cycles a block | 20.576 cycles a block (`workload` case) | met |
| function | traces equal to the model, cycle for cycle | 12 of 12 bench cases, gate-level 24 of 24 runs on both netlists | met |
| core_clk setup, 133 MHz, slow corner | slack at least 0 | -1.537 ns, 464 of 11,046 endpoints | open |
| mem_clk setup, 150 MHz, slow corner | slack at least 0 | met (+1.413 ns on OpenRCX parasitics) | met |
| shift mode, 25 MHz | slack at least 0 | setup met, hold -0.043 ns on 5 ring-entry scan inputs | open |
| hold, every corner | slack at least 0 | -0.043 ns at the fast corner, 5 endpoints | open |
| port budgets (north 3.4, west 3.8/3.0, east 3.0, pass-through 3.3/3.0 ns) | constrained from the mean clock arrival | all ports constrained and checked (`constrained`, `sdc`) | met |
| pass-through | exactly two `mem_clk` stages | 144 of 144 bits (`scripts/check_layout.tcl`) | met |
| outline | 1.6:1, long side east-west | core 2,054.40 x 1,285.20 um (1.599:1), die 2,085.12 x 1,315.44 um | met |
| utilization | 52% | 51.8% (cells 798,115 um2, SRAMs 570,676 um2) | met |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5; grid on TopMetal1 with Metal5 straps over the SRAMs; `routing` passes | met |
| static IR drop | at most 3% per rail | 0.23% | met |
| slew and capacitance limits | within Liberty | 64 pins over slew, 32 over capacitance at the slow corner | open |
| clock slew | at most 150 ps at the typical corner | 358 ps on 5 flops behind one ring-entry gate | open |
| size | about 31,000 cells | 34,674 synthesized without ABC buffers, 48,586 placed and routed | reported |
| scan | eight `core_clk` chains and one `mem_clk` chain | 624/625 and 290 flops, flushed in simulation | met |
| LVS | clean | clean | met |
| DRC | clean | six of the deck's nine rule groups clean (N-well among them); the Metal1 group and the two longest had not finished when this was written | open |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | met |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20 | met |

## What is closed and what is open

RTL is frozen at revision 4 (`doc/plan.rst`, RTL freeze). Closed: the
function, the bench and model, coverage, mutants, the gate-level simulations,
equivalence, LVS, the clock-domain crossings, constraints, the pass-through,
the scan chains, the power grid with 0.23% static IR drop, utilization
(51.8%), and the fetch loop at placement and after the tree
(`runs/fetch_loop.csv`).

Open, each with its row in `signoff/pending`:

- **Setup on core_clk** (-1.537 ns). The worst paths run from the ring read
  select through the six-entry row ring and the alignment shift into the
  aligned-row register, across the window channel. Three attempts have
  improved it (revisions 2 and 4 of the RTL, setup repair with the rebuffer
  chains removed, and repair at global route), and a timing ECO on the routed
  database is scripted (`make eco`) but its detailed route stops on
  diagonal wire pieces that the router reads from the routed database
  (DRT-1010). The fetch loop itself reads -0.413 ns after routing.
- **Hold** on five ring-entry scan inputs (-0.043 ns at the fast corner).
- **Slew, capacitance and clock slew**: SRAM outputs whose capture flops
  were placed away from the pins, and one gated ring-entry clock.
- **DRC**: on this layout six of the deck's nine rule groups came out clean,
  among them the N-well group that failed in the second pass. The Metal1
  group, which held the second pass's 202 M1.b faults at the abutted vector
  SRAM pairs, and two groups that run for over two hours on one core each had
  not finished when this was written.
- The functional ECO (the band threshold revision) is not started.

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
| `make check` | the test command, which `.ci/run` calls: model tests, generated cases, four-state simulation, function sign-off (design, bench, coverage, mutants), placement of a CI variant, early sign-off, floorplan check and scan flush |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow up to that stage in `build/flow`, variant `base`; `THREADS=8` pins the thread count (default 4) |
| `make signoff` | the whole flow, then the full sign-off with `--record`, the scan flush, the layout checks and the four-state check |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make report STAGE=4_cts` | a timing report of a stage's database, with the fetch loop's slack |
| `make picture STAGE=3_place` | a picture of a stage's database in `build/pictures` |

`build/` can be a link to a folder elsewhere. Every result is rebuilt from the
committed files by `make signoff`.

## Documents

- `doc/plan.rst`: the specification, with pipeline timing, memories, clocks
  and floorplan
- `doc/interface.rst`: ports, packets, results and reset behaviour
- `doc/integration.rst`: how to connect the block
- `doc/floorplan.rst`, `doc/layout_checks.rst`: the floorplan's derivation and
  the layout checks that sign-off does not make
- `doc/model.rst`, `doc/verification.rst`: the reference model, the cases, the
  testbench, the scan flush and the surviving mutants
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: run records, `runs/fetch_loop.csv` (the fetch loop's slack for each
  RTL revision) and `runs/signoff.csv`
- `signoff/pending`: every sign-off item that is not met, with its figure
