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

![Base of release 1.1 laid out at b9bcdbd, cells by kind: flops blue, logic green, clock buffers red, SRAMs grey](runs/images/area_recovery_b9bcdbd_small.png)

## Status

**Release 1.2 is in progress and not signed off.** It gives the base a spare
plan that a metal-only change can use anywhere in the block (37 clusters of
16 cells, each register and SRAM pin within 250 um of one, spare diodes
included; `doc/floorplan.rst`, "Spare cells") and makes the band threshold
revision by rewiring spares alone. On the base of commit `d948c3a` the
revision kept every cell, fill included, with its master and place, passed
sign-off's `frozen` with `base_layers`, `equiv`, `lvs` and `antenna`, and
changed only Metal1 to Metal5 and Via1 to Via4 (`make mask-diff`); on the
`659b679` base the same mapping met setup by +0.084 ns. No 1.2 base has yet
met setup and the 52.0% bound in the same run (52.03%, 51.95% and 52.04%;
+0.201, -0.008 and -0.119 ns), and the revision on `d948c3a` missed setup by
0.989 ns. The run record is `runs/metal_eco.rst`, and the open items are
listed under "What is closed and what is open". `.ci/run` passed from a
fresh clone with an empty HOME at `74b546d`, the last commit that changed
code or flow. Release 1.1 below remains the signed-off release.

**Release 1.1 is signed off**: both revisions, laid out by `make signoff`
from an empty `build/` at commit `b9bcdbd`, ended SIGNOFF PASS in their
recorded sign-offs and in their release runs (`make release`), and the
project's checks passed on the same databases, with the kit's density
rules left to the chip's fill (see Open below). Release 1.1 brings the
standard-cell area down to the specification's 52% utilization without
changing RTL revision 5, the band threshold patch, the
outline, the pins, the SRAM places, the grid, the modes or the constraints;
only the flow's choices of tree, cells and repair changed (run record
`runs/area_recovery.rst`):

- `9b2efca`: a clock tree of buf_4 leaves and a buf_8 trunk with a buffer
  every 250 um, sized up where a clock pin slews too much, in place of 1.0's
  buf_16 tree; a hold margin of 0.02 ns at the tree and global route, from
  the measured gap of the fast corner; the layout check bounds utilization at
  52.0%; `make signoff` runs the base's recorded sign-off beside the
  revision's layout and sign-off.
- `7713eee`: the routed-database stage sizes a leaf that takes a far clock
  sink up to buf_8, and `make check-tree` holds every clock pin to 150 ps at
  typical before a sign-off starts.
- `3e7b29e`: the base's routed-database stage runs a second round that
  repairs setup and hold on the first round's extraction.
- `d5d7576`: the tree is buffered every 150 um, so that no tree cell drives
  more than 8; the second round also sizes up drivers over the slew and
  capacitance limits; `make check-tree` also holds tree cells to the fanout
  limit.
- `b2a825c`: the second round also buffers the nets whose drivers have no
  larger size.
- `8bc4801`, `b9bcdbd`: the routed-database rounds legalize every cell that
  they resized, whatever its placement status, and stop on any overlap
  (`check_placement`).

`make signoff` from an empty `build/` at `b9bcdbd` laid out both revisions,
signed them off with `--record` and ran the project's checks in 3 h 37 min
on this machine (base GDS in 65 min): 796,661 um2 of placed cells on the
base and 796,797 um2 on the revision, 51.79% of the core with the SRAMs on
both (1.0: 859,719 um2, 54.2%). The tree fell from 90,818 to 41,864 um2 and
the hold buffers from 21,718 to 5,895 um2. Every margin of 1.0 is kept or
widened: core_clk setup +0.185 ns at slow (1.0: +0.116), hold +0.099 ns at
fast (1.0: +0.018), clock slew 127.2 ps at typical (1.0: 148.7). Workload
power fell from 68.3 to 50.6 mW, the clock network's share from 33.6 to
16.1 mW. The recorded runs' figures are in `runs/signoff.csv`; the release
runs followed in the same checkout with that file, which is committed
unchanged.

Release 1.1 is commit `89a4ce2`: the flow and design files of `b9bcdbd`,
where the layouts were made, with the recorded `runs/signoff.csv`, the run
records and documents, and the `legal-probe` target with its script, which
no layout or sign-off target uses. `.ci/run` passed at that commit from a fresh clone with an empty
HOME. `make signoff` in a checkout of `89a4ce2` rebuilds it.

**Release 1.0** is commit `b18347e`. (It was tagged `v1.0` where it was
made; a tag is not carried by every clone, so releases are named here by
commit.) Both revisions of 1.0 are **signed off**. Each has a sign-off with
`--record` that ended SIGNOFF PASS, DRC with the kit's extra rules included,
and a release sign-off (`make release`) that also ended SIGNOFF PASS; the
project's scan flush, layout, pin, four-state and revision checks passed on
the same databases, the layout check with its window of 45% to 55% at the
time. Release 1.0 is rebuilt by `make signoff` in a checkout of `b18347e`.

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

Release 1.1: RTL revision 5 (commit `3fe3c39`) and the band threshold patch
(`eco/rtl.patch`), laid out from an empty `build/` at commit `b9bcdbd` by
`make signoff` (run record `runs/area_recovery.rst`). The base is variant
`final`, the revision variant `eco`; figures from each one's recorded
sign-off (`report.json`), the flow's report (`make report STAGE=6_final`),
`scripts/cell_classes.tcl`, `make check-tree` and the project's checks. Setup
and hold are at sign-off's slow, typical and fast corners with extracted
parasitics, 5% OCV, 3% setup uncertainty and 50 ps hold uncertainty.

| target | required | 1.0 base | 1.1 base | 1.1 band threshold revision | status |
|---|---|---|---|---|---|
| throughput, sustained workload | at most 22.8 cycles a block | 20.576 | 20.576 cycles a block (`workload` case) | 16.133 at threshold 4 | met |
| function | traces equal to the model | met | `bench`, `gatesim` (24 runs), `equiv`, `rtl` pass | `bench`, `gatesim`, `equiv`, `rtl` pass | met |
| core_clk setup, 133 MHz | slack at least 0 | +0.116 ns | +0.185 ns at slow, 0 failing endpoints | +0.184 ns at slow | met |
| mem_clk setup, 150 MHz | slack at least 0 | +1.296 ns | +1.306 ns at slow (`make report`) | +1.306 ns | met |
| hold, every corner, both modes | slack at least 0 | +0.018 ns | +0.099 ns at fast | +0.101 ns at fast | met |
| fetch loop | positive slack at slow | +0.242 ns, +1.541 ns | +0.338 ns to registers, +2.198 ns to the window SRAM addresses (`make report`) | +0.222 ns, +1.354 ns | met |
| utilization | 52% | 54.2% | 51.79% (cells 796,661 um2, SRAMs 570,676 um2) | 51.79% (cells 796,797 um2) | met |
| slew, capacitance, fanout | within Liberty and the SDC | met | 0 pins over; worst slew 0.542 ns at an SRAM `A_DIN` (at most 0.595), capacitance 278.4 fF of 300, fanout 8 of 8 | as the base | met |
| clock slew | at most 150 ps at typical | 148.7 ps | 127.2 ps | 127.2 ps | met |
| clock tree | | 2,175 buffers, 90,818 um2 | 2,204 buffers and dummy loads, 41,864 um2, 14 levels, tree fanout at most 8 | unchanged but for the spares' renames (`frozen`) | |
| static IR drop | at most 3% per rail | 0.23% | 0.19% (2.25 mV) | 0.19% | met |
| DRC | clean, every rule group | 0 | 0 markers in every deck, with the kit's extra rules; density left to the chip (below) | 0 | met but density |
| LVS, antennas | clean | clean | clean | clean | met |
| scan | eight `core_clk` chains and one `mem_clk` chain | flushed | flushed (`SCAN FLUSH PASS`) | flushed | met |
| layout, pins, four-state | project checks | passed | `LAYOUT CHECK PASS` (utilization bound 52.0%), pins 540 of 540, `XCHECK PASS` | layout PARTIAL (spare cells not judged on a revision), pins, `ECO CHECK PASS`, `XCHECK PASS` | met |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | met | 100% lines, 99.6% branches; 28 of 30 (93.3%) and 17 of 20 (85%) | coverage as the base; 28 of 30 and 17 of 20, of which 93.3% and 80.0% by the design's own bench alone | met |
| ECO disturbance | cells added plus moved at most 400 | 26 | not applicable | 21 (`eco_cells_touched`: 10 added, 11 moved) | met |
| power | reported | 68.3 mW, clock network 33.6 mW | 50.6 mW, clock network 16.1 mW | 49.3 mW, clock network 15.9 mW (1.0: 66.9 mW) | reported |
| sign-off | SIGNOFF PASS | PASS | PASS with `--record` and with `--release` | PASS with `--record` and with `--release` | met |

The earlier 1.1 bases each missed a limit: `3e7b29e` (51.5%) the
capacitance and fanout limits, `d5d7576` (51.8%) the slew limit on one net,
and `8fd7742` (51.79%) placement legality and DRC at one resized flop
(`runs/area_recovery.rst`).

Release 1.0, as released:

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

Release 1.2 (commits `659b679` to `d948c3a` and later, run record
`runs/metal_eco.rst`), not signed off:

| item | best figure so far | base or run |
|---|---|---|
| spare plan | 37 clusters, farthest register and SRAM pin within 250 um, `make check-spares` passes | `223bff8`, `d948c3a` placements |
| base utilization | 51.95% (800,900 um2); 52.03% and 52.04% on the other two bases | `223bff8` |
| base core_clk setup | +0.201 ns; -0.008 and -0.119 ns on the other two | `659b679` |
| base clock slew | 116.1 ps at typical; 165.6 and 150.7 ps on the other two | `d948c3a` |
| revision on metal and via layers alone | every cell kept, `frozen` with `base_layers` passes, 9 metal and via layers changed | `d948c3a` |
| revision setup | +0.084 ns; -0.989 ns on `d948c3a` | `659b679` with mapping `fd939ef` |
| revision antennas | 0 nets over the rule, 5 spare diodes used | `d948c3a` |
| DRC, testbench groups, gate-level simulation, power, release runs, scan flush, layout, pin and four-state checks | not run on any 1.2 base | |

Open in release 1.2: a base that keeps both the 52.0% bound (its margin
with the spares is about 0.1 point, and the hold buffers alone moved by
3,087 um2 between two runs) and setup on the fetch tags; a revision that
meets setup, which needs about 2 ns of slack at the decision uses of
`d_class` (1.736 ns on `659b679`, 0.848 ns on `d948c3a`); the base's routed
rounds, which left one net over the antenna rule on `d948c3a` and now stop
on it rather than pass it to sign-off; and a full `make signoff` and `make
release` of both revisions.

Release 1.1:

Closed in release 1.1 (and in 1.0 but for utilization), on both
revisions: function, bench, model, coverage, mutants, gate-level
simulation, equivalence, LVS, DRC in the rules that sign-off runs (density
open, below), crossings, constraints, setup and hold at every corner in both
modes, slew, capacitance and fanout, clock slew, the fetch loop, placement,
macros, the grid and IR drop, routing, antennas and parasitics, utilization
at most 52.0%, the revision's frozen items and disturbance, with the scan
flush, the layout, pin, revision and four-state checks on the same
databases.

Open:

- **Utilization of release 1.0** is 54.2% against the 52% target, and its
  base fails the layout check's 52.0% bound; release 1.1 replaces it at
  51.79%.
- The path from `u_band_sizer.b_column` to
  `u_fetch_ctrl.tags[16].match_loaded`, where an `sg13g2_nor4_2` drives
  about 80 fF at over 1 ns of slew before a buffer beside the register, was
  not edited. It was the worst path of 1.0 and of the `3e7b29e` base
  (+0.019 ns there); on the `b9bcdbd` base the worst is +0.185 ns, from
  `u_band_sizer.b_column[1]` to `u_fetch_ctrl.tags[28].match_loaded`.
- 4,869 buffers from timing-driven placement (40,617 um2) sat on paths with
  at least 1 ns of setup slack on the `3e7b29e` base and were kept
  (`runs/area_recovery.rst`); the `b9bcdbd` base holds 5,661 of them
  (49,473 um2), not binned by slack.
- **DRC density**: the sign-off configurations leave the kit's density
  rules out (the command's `[decks] density`, off for a block by default).
  `make density` runs them apart on either revision. Both revisions of
  release 1.0 fail 13 of them, and so does release 1.1's base at `b9bcdbd`
  (the same 13 rules, 854 s; its revision was not run): the GDS has no fill, every metal layer is at its routing density
  (Metal2 13.8% against at least 35%), and Activ is at 29.8% against at
  least 35% with only 8.5% of the die outside cells, where the command
  allows fill (figures of release 1.0). The chip's fill has to meet these
  rules (`runs/density_probe.rst`).
- The SRAM macros are black boxes in DRC and LVS.
- `check_placement` in the routed-database rounds and the legalization of
  resized `FIRM` cells were first run in the `b9bcdbd` layout, where one
  such cell was legalized and every round's check passed. That the call
  stops a script on an overlap is shown by `make legal-probe` on a finished
  database (an overlap planted by moving one cell), not by a round.
- The ECO stage's two start-up crashes in earlier runs were not traced to a
  cause, and none recurred in the 1.2 runs.
- The revision's cells added by the sign-off command and by
  `scripts/check_eco.tcl`: 10 and 11 in release 1.1, traced cell by cell to
  one antenna diode (`ANTENNA_284`) that sign-off leaves out and the old
  script counted (`doc/layout_checks.rst`); the script now counts as
  sign-off does. Release 1.0's 14 and 19 were not traced, since its
  databases are no longer at hand.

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
| `make check` | the test command, which `.ci/run` calls: model tests for both revisions, generated cases, four-state simulation of both revisions, function sign-off of the base (lock, design, bench, coverage, mutants) and of the revision (`make eco-bench`), placement of a CI variant, early sign-off, floorplan, scan flush and pin checks |
| `make place`, `make cts`, `make grt`, `make route` | the flow up to that stage in `build/flow`, variant `base`; `THREADS` pins the thread count (default 8, at which the recorded runs were made) |
| `make finish` | the routed-database stage on the base route in two rounds: clock sinks, slew and capacitance, setup and hold, open nets (variant `final_first`), then setup and hold again on its extraction (variant `final`), each with fill and GDS |
| `make signoff` | every result from the committed files: the whole flow, then side by side the base's full sign-off with `--record` and its clock, scan flush, layout, pin and four-state checks (`make base-signoff`) and the revision's layout, sign-off and checks (`make eco-signoff`), then `make views` |
| `make legal-probe` | plants one overlap in the finished base and shows that `check_placement`, as the routed-database rounds call it, stops the script (`scripts/legal_probe.tcl`) |
| `make check-tree DB=... SPEF=...` | the clock tree of a finished database by level and master, each leaf's load and slew at typical, and every clock pin against 150 ps (`scripts/clock_tree.tcl`) |
| `make buffer-slack STAGE=6_final VARIANT=final` | the repair buffers of a database binned by the setup slack through them (`flow/buffer_slack.tcl`) |
| `make eco-model-test`, `make eco-bench` | the band threshold revision's model tests and bench on the patched copy in `build/eco` |
| `make eco-layout`, `make eco-signoff` | the band threshold revision on the finished base in two routed-database rounds (`eco/band_threshold.tcl` from the spare cells, then setup and hold repair), and its sign-off with `--record` and its checks against the base |
| `make views` | the hand-off views of both revisions in `build/views`: GDS, LEF, Liberty at slow and fast, netlist, SPEF per sign-off corner and SDC per mode |
| `make release` | the release sign-off (`--release`) of both revisions, after `make signoff` has recorded them |
| `make density DENSITY_OF=anguilla_occ` | the kit's DRC deck with its density rules on a revision's GDS (`anguilla_occ` or `anguilla_occ_eco`), apart from sign-off; it fails, see `runs/density_probe.rst` |
| `make report STAGE=6_final VARIANT=final` | a timing report of a stage's database on sign-off's corner parasitics, with the fetch loop's slack |
| `make picture STAGE=3_place` | a picture of a stage's database in `build/pictures` |

`build/` can be a link to a folder elsewhere. Measured wall times on
15-core machines of this kind (times differ between machines, and the same
flow ran about twice as fast on the machine of the `b9bcdbd` run as on the
one before):

- from an empty `build/` to the base's GDS, `THREADS=8`: 65 min at
  `b9bcdbd` (synthesis to global route 7.5 min, detailed route with its
  antenna pass 14 min, first routed-database round 21 min, second round
  with fill and GDS 22 min); 2 h 05 min at `8fd7742` on the earlier machine;
- the revision's layout at `b9bcdbd`: 31 min (two routed-database rounds and
  `make check-tree`), beside the base's sign-off;
- the recorded sign-offs at `b9bcdbd`: base 1 h 56 min (DRC 6,947 s),
  revision 1 h 57 min (DRC 7,008 s), each set by one deck of the kit's
  extra DRC rules on one core; the whole `make signoff`, with the project's
  checks and the views, 3 h 37 min;
- the release runs at `b9bcdbd` (`--release` leaves the extra DRC rules
  out above 10,000 cells): base 11 min, revision 14 min;
- the base's recorded sign-off of release 1.0, earlier machine: 14,827 s of
  DRC, of which one deck of the kit's extra rules took 13,877 s on one core.

Once the base's GDS exists, `make signoff` runs the base's recorded
sign-off (`SIGNOFF_THREADS`, default 8) beside the revision's layout and
recorded sign-off (`ECO_THREADS`, default 6), then the views, so that the
revision's parts overlap the base's sign-off on 14 of 15 cores.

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
