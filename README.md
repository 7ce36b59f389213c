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

![Base of RTL revision 6 laid out at 204f215, cells by kind: flops blue, logic green, clock buffers red, SRAMs grey](runs/images/rev6_204f215_small.png)

## Status

**RTL revision 6: both revisions are signed off.** Revision 6 (commit `54ce046`)
repairs the window tag clear. A tag holds the input frame number modulo 16,
and revision 5 cleared the tags only in band decisions, so after 16 input
frames without a band block (or, on the band threshold revision, with
narrow bands only) an old tag matched the same number again and a block was
matched on an earlier picture. The tags are now cleared at any decision
whose `luma_frame` differs from that of the decision before it, and
`doc/interface.rst` states when the responder may give a frame number a new
picture. The cases `wrap` and `eco_wrap` fail on revision 5 and pass on
revision 6. The layout uses the flow of release 1.1 with three corrections
found on its first layout (`cb39bfa`, `204f215`, `cb8adc5`); the revision's
script was reworked in `32bd9d0`, `5476883`, `83a06bd` and `8705475`; run
record `runs/rev6_tag_wrap.rst`.

- **Base**: `make signoff` at commit `204f215` (build r21) gave SIGNOFF PASS
  in the recorded sign-off, DRC with the kit's extra rules included, and
  the scan flush passed. The layout check first failed on antenna diodes
  counted as clock sinks; with `cb8adc5` it passed on the same database, as
  did the pin and four-state checks. A second build from an empty `build/`
  at `204f215` reproduced the cell classes and routing exactly. `make
  release-base` on the same layout at `5476883` (flow files unchanged
  since `204f215`) gave SIGNOFF PASS in every group (the release leaves the
  extra DRC rules out above 10,000 cells).
- **Band threshold revision**: synthesis folds each result entry's write
  enable and the class that it stores into shared gates, so the script now
  moves every use of the class onto the gated class and gives each entry's
  header bit 17 the class of a narrow band back through 18 new cells
  (`5476883`, with buffers from `83a06bd` and `8705475` after sign-off found
  slew, fanout and a 0.059 ns setup miss on the first two layouts). On the
  layout of `8705475` (build r21, on the base of `204f215`) `make
  eco-signoff` gave SIGNOFF PASS in the recorded sign-off, DRC with the
  kit's extra rules included, and the scan flush, pin, `check-eco` and
  four-state checks passed; the layout check passed every item that it
  judges on a revision (spare cells are not judged there). `make
  release-eco` on the same layout at `7aec150` gave SIGNOFF PASS in every
  group.
- **Releases 1.1 (`89a4ce2`) and 1.0 (`b18347e`)** are signed off in both
  revisions, and `make signoff` in a checkout of either rebuilds it, but both
  carry the tag fault above.
- The metal-only revision of the earlier release 1.2 work (spare clusters
  within 250 um of every register) was not signed off and is not in the
  build. Its scripts and checks are in `eco/metal_only/` and run with the
  flow of commit `7e97a31` (`runs/metal_eco.rst`).

`.ci/run` passed from a fresh clone with an empty HOME at `56699d1` (12
checks, the revision's bench among them, in 16 min); the design and flow are
as at `8705475`, `e894a84` added `make check-layout-test`, and `56699d1`
added the `kinds` case to both sign-off configurations' extra benches.

## Targets and results

RTL revision 6 at commit `204f215`, base variant `final`, figures from its
recorded sign-off (`report.json`), `make report STAGE=6_final`,
`scripts/cell_classes.tcl`, `make check-tree` and the project's checks.
Setup and hold are at sign-off's slow and fast corners with extracted
parasitics, 5% OCV, 3% setup uncertainty and 50 ps hold uncertainty. The
1.1 column is the base of `b9bcdbd` (`runs/area_recovery.rst`).

| target | required | 1.1 base | revision 6 base | status |
|---|---|---|---|---|
| throughput, sustained workload | at most 22.8 cycles a block | 20.576 | 20.576 cycles a block (`workload` case) | met |
| function | traces equal to the model | met | `bench` (12 runs), `wrap` and `kinds` as extra benches, `gatesim`, `equiv`, `rtl` pass | met |
| core_clk setup, 133 MHz | slack at least 0 | +0.185 ns | +0.147 ns at slow, 0 failing endpoints | met |
| mem_clk setup, 150 MHz | slack at least 0 | +1.306 ns | +1.314 ns at slow (`make report`) | met |
| hold, every corner, both modes | slack at least 0 | +0.099 ns | +0.102 ns at fast | met |
| fetch loop | positive slack at slow | +0.338, +2.198 ns | +0.147 ns to registers, +2.039 ns to the window SRAM addresses | met |
| utilization | 52% | 51.79% | 51.81% (cells 797,358 um2, SRAMs 570,676 um2) | met |
| slew, capacitance, fanout | within Liberty and the SDC | met | 0 pins over; worst slew 0.5434 ns at an SRAM `A_DIN` (at most 0.5952), 280.9 fF of 300, fanout 7 of 8 | met |
| clock slew | at most 150 ps at typical | 127.2 ps | 134.89 ps (sign-off), 136.7 ps (`make check-tree`) | met |
| static IR drop | at most 3% per rail | 0.19% | 0.167% (2.01 mV) | met |
| DRC | clean, every rule group | 0 | 0 in every deck with the kit's extra rules; density left to the chip | met but density |
| LVS, antennas | clean | clean | clean | met |
| scan | eight `core_clk` chains and one `mem_clk` chain | flushed | `SCAN FLUSH PASS` | met |
| layout, pins, four-state | project checks | passed | `LAYOUT CHECK PASS` (with `cb8adc5`), 540 of 540 pins, `XCHECK PASS` | met |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | met | 100% lines, 99.6% branches; 27 of 30 and 17 of 20 | met |
| power | reported | 50.6 mW | 50.66 mW on the workload | reported |
| sign-off | SIGNOFF PASS | PASS | PASS with `--record` (`204f215`) and with `--release` (`5476883`) | met |
| band threshold revision | every target above, at most 400 cells touched | met (21 cells) | layout of `8705475`: SIGNOFF PASS with `--record` and with `--release`; setup +0.126 ns, hold +0.102 ns, clock slew 134.90 ps, 797,661 um2 (51.82%), IR 0.167%, 49.28 mW on `eco_workload`, fetch loop +0.126 / +0.909 ns, 39 cells touched | met |

## What is closed and what is open

Closed for RTL revision 6: the tag clear in RTL, model and documents, its
cases, and both revisions at every target with SIGNOFF PASS. The layout
check's fanout rows, which leave antenna diodes out, pass on a leaf with
diodes and fail on a leaf of nine sinks and a configuration leaf of seven,
planted in the finished base of build r22 (`make check-layout-test`).
The `kinds` case sends a beat of every unknown kind before, inside and
after the rows of a frame.

Open:

- **DRC density**: the sign-off configurations leave the kit's density
  rules out, and `make density` fails them for want of fill
  (`runs/density_probe.rst`); the chip's fill has to meet them.
- The SRAM macros are black boxes in DRC and LVS.
- The survivor `decide` stuck at 1 in `clear_tags` rests on reasoning, not a
  proof (`doc/verification.rst`).
- Sign-off's bench takes twelve runs, so `wrap` and `kinds` run as extra
  benches: they count in coverage and mutants in CI and in `make signoff`,
  but a release run (`make release`) counts the twelve runs alone.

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
| `make check-layout-test DB=...` | the layout check's two clock fanout rows on faults planted in copies of a finished database: antenna diodes on a full leaf (must pass), a leaf with nine sinks and a configuration leaf with seven (must fail) (`scripts/check_layout_test.sh`) |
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
