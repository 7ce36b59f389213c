Revision 5 to sign-off
======================

Revision 4's third pass missed setup by 1.537 ns at sign-off on the ring
select into ``u_win_align.aligned_row``, while the flow's own routed report
read -0.928 ns. This record covers the runs that took revision 5 from the
first placement to the signed-off layout: the corner scaling that makes the
flow's timing match sign-off, the RTL changes, the SRAM captures and shared
tie cells, timing-driven placement and the chain order by clock gate.

Flow timing against sign-off
----------------------------

Sign-off extracts once and reads the result at the slow corner with
``*C_UNIT 1.12 PF`` and at the fast corner with ``0.88 PF``. The flow timed
both corners on nominal capacitance, which accounts for the whole gap on
revision 4 (:doc:`timing_gap`). ``flow/rc.tcl`` now scales the wire
capacitance per corner in every estimate, and the routed reports read the
extraction once per corner with the same scaling. On revision 4's database
the flow then reads sign-off's -1.537 ns and -0.043 ns exactly. Setup and
hold repair keep their margins of 0 and 0.05 ns, since the views now agree.

First placement of revision 5
-----------------------------

The first revision 5 netlist registered the ring select and the shift amount,
and placed every SRAM read capture at its pin (``flow/captures.tcl``). Global
route, with the corner scaling, moved the worst path to the vector side:

.. code-block:: text

   u_edge_detect.e_bg_y[]     11   -16.07  -1.580
   u_band_sizer.b_factor[]     4    -2.80  -0.770
   u_win_align.selected_row[] 24    -2.89  -0.590

The vector pin flops now stand along the north edge, and the neighbourhood
select, the magnitudes, the four-term comparisons and the vector selects took
about 6.6 ns of logic after them. The SRAM's own read takes 5.1 to 5.4 ns at
the slow corner, so the captures must stay at the pins. The M stage was added
to the edge detector, the projection moved into it, and each patch's slot
select was copied for every two pixel columns, which gave RTL revision 5 as
frozen (commit ``3fe3c39``).

Placement, tree and global route
--------------------------------

Figures are the worst setup slack at the slow corner and hold at the fast
corner, both with the corner scaling. Global route is read with
``scripts/timing_gap.tcl`` on the global-routing estimate.

.. list-table::
   :header-rows: 1

   * - run
     - placed
     - after tree
     - global route setup
     - global route hold
     - overflow
   * - revision 5, wirelength-driven placement
     - -0.43 ns
     - -0.01 ns
     - -0.379 ns
     - -0.067 ns
     - 0
   * - revision 5, timing-driven placement, chains by clock gate
     - +0.01 ns
     - 0.00 ns
     - -0.157 ns
     - +0.005 ns
     - 0

With wirelength-driven placement the worst groups at global route were
``d_next_start`` (-0.380 ns, B to D), the lane mask (-0.340 ns) and the tag
compare (-0.280 ns). Timing-driven placement closed them and left only the
result register's enable from ``res_ready`` (-0.157 ns), whose fanout tree was
built of single-strength buffers in placement and which the routed repair
sizes.

Timing-driven placement had been off since an early netlist stopped in its
rebuffering with RSZ-2008. The stop came on the two nets behind the free test
controls: the memory reset bypass (288 loads) and the scan enable (4,884
loads). Global placement now holds ``scan_en`` and ``test_mode`` at 0, as the
functional mode does, and buffers the two ports after the step.

Hold at global route was stuck at -0.068 ns on the scan input of a ring
entry flop, whose clock comes through a clock gate while its chain
predecessor's does not. Chains now take the flops behind each gate together,
ahead of the free clock's flops, so a chain crosses onto a gated clock at
most once, and hold repair at global route finished at +0.005 ns.

The placement is shown below (cells in green, flops in blue). The window
channel is no longer packed against the west and east ends.

.. image:: images/place_rev5_td.png
   :width: 600

Routing and the ECO stage
-------------------------

The base routed with no overflow and no router violation. The routed
database then passes through the ECO stage (:doc:`eco_stage`) into the
variant ``final``. Sign-off was run on each finished layout, every group but
DRC, and the stage was changed after each for what it found:

.. list-table::
   :header-rows: 1

   * - layout
     - setup at slow
     - hold at fast
     - electrical (slow)
     - clock slew at typical
     - other failures
   * - A: sizing and hold only
     - met
     - met
     - 45 slew pins, 1 capacitance pin
     - 211 ps, 4 pins
     - one open net (spare tie)
   * - B: ``repair_design`` on the extracted wires, open nets rerouted
     - met
     - met
     - 40 slew pins (worst 1.68 ns at an ``A_DIN``), 1 capacitance pin
     - 159 ps, 2 pins
     - three open nets, one antenna
   * - C: sizing, slew buffers halfway, far sinks moved
     - +0.134 ns
     - -0.0016 ns
     - 25 slew pins, 1 capacitance pin (300.9 fF)
     - 160 ps, 4 pins
     - none
   * - D: limits 10% tighter, slew buffers near the driver, hold margin 0.1 ns (recorded)
     - +0.116 ns
     - +0.022 ns
     - 3 slew pins, by at most 5.3 ps
     - 160.6 ps, 3 pins
     - none

On the recorded layout the flow's own routed report (``make report
STAGE=6_final VARIANT=final``) read +0.116 ns on core_clk, the figure that
sign-off read. The fetch loop has +0.242 ns to its registers and +1.456 ns
to the window SRAM addresses.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst
           u_vec_rows.u_vec_row1.u_ram/A_DIN[5] 0.6005 ns (at most 0.5952)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 160.56 ps (at most 150),
           u_win_align.rows[1].prev_row[100]$_DFF_P_/CLK; 3 of 6356 pins over
   SIGNOFF FAIL anguilla_occ (not signed off): 26 passed; failed: clocks,
   electrical; not run: frozen, drc, rebuilt

The three clock pins belong to ring-entry registers about 200 um from their
gated tree's buffer. The stage's step that gives such registers a clock
buffer of their own escaped their names a second time and found no pins
(RSZ-3015 on each), so it inserted none, although its log line said
otherwise. The step is fixed and has not been run on the base. The three
slew pins are vector SRAM write-data pins, whose Liberty limit of 0.5952 ns
the stage sized against without margin.

DRC
---

Layout A (the same base route as the recorded layout, before the stage's
later changes) was checked with every rule group of the deck in
a run of its own (``--only drc``, 7,756 s): all nine groups, Metal1 among
them, gave no marker, so the vector SRAM pairs stand clear of M1.b. The
recorded layout's DRC run (``--only drc``, started once the layout was
finished) had not finished when this was written: front, back, wells and
extra groups 0, 1, 2, 3 and 5 had ended with no marker in their report
files, and extra4, which took most of the 7,756 s on layout A, was still
running.

.. image:: images/route_rev5.png
   :width: 600

Not checked
-----------

- DRC of the recorded layout (running at the time of writing).
- A clean rebuild from an empty ``build/`` with ``make signoff``: the
  recorded layout was built stage by stage with the same targets, and its
  open-net reroute ran twice.
- The fixed clock-buffer step of the ECO stage.

Band threshold revision
-----------------------

``make eco-layout`` took the recorded base (variant ``final``) through the
same ECO stage with ``ECO_REPAIR=0`` and ``eco/band_threshold.tcl``: three
spare flops beside ``occ_config`` became ``u_config.band_threshold[0..2]``
on their existing leaves and chains, spare gates beside ``occ_fetch_ctrl``
form the compare and gate ``d_class[1]`` into the decision, and two gates on
the class net were copied where a result header's class bit and a decision
register shared them. Sign-off of the revision, every group but DRC, with
``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      8 of 8 items passed
   PASS  goals        4 of 4 items passed      (eco_cells_touched = 13, at most 400)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -3.1208 ns, u_band_sizer.d_width[2]
           to u_edge_detect.e_bg_y[8]; 1379 of 13191 endpoints miss
   FAIL  electrical   capacitance: d_width[3] Q 359.4 fF (at most 300)
   FAIL  frozen       clock_tree: the three renamed spare flops, added and removed
   SIGNOFF FAIL anguilla_occ_eco (not signed off): 25 passed; failed: frozen,
   slack, clocks, electrical; not run: drc, rebuilt

``scripts/check_eco.tcl`` passed on it (SRAMs, grid and pass-through flops
unchanged, each new flop on its spare's leaf with six sinks and on a chain;
12 cells added, 3 removed, 5 moved, 2 resized), and so did the scan flush
and the pin check. The bench measured 16.133 cycles a block on the workload
at threshold 4.

The setup miss is the fetch decision loop. The compare's inputs come from
the band sizer's width register, whose single-strength output now drives a
wire of 359 fF to the spare gates, and the gated class then runs through
the spare AND into the take and the front-end enable. The stage's timing
repair ran before the reroute, when the new nets had no extraction and were
timed without wires, so it saw +0.02 ns and sized two cells. The
``clock_tree`` failure is the renamed spares, which the configuration now
lists under ``except`` with its reason; that configuration has not been run.
The revision was not checked with DRC.
