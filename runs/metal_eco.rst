Spare plan and metal-only revision for release 1.2
==================================================

Release 1.1's band threshold revision was an all-layer change: it moved
eleven spare gates from two clusters at the centres of ``occ_config`` and
``occ_fetch_ctrl`` to the decision registers, added ten cells and resized
two. Release 1.2 lays the base out again with spare clusters over the whole
standard-cell area (``flow/spares.tcl``, derived in :doc:`../doc/floorplan`)
and makes the revision by rewiring spares alone. RTL revision 5,
``eco/rtl.patch``, the outline, pins, SRAM places, grid, modes and
constraints are those of release 1.1.

Every build below ran with ``THREADS=8`` in a fresh clone of the commit
named, with an empty ``build/``. Timing figures without a sign-off are from
``make report STAGE=6_final`` (mode func, extracted wires with sign-off's
corner scaling, slow corner).

Base with the first plan (``659b679``, build r15a)
--------------------------------------------------

``make finish`` laid the base out in 69 minutes (22:49 to 23:58 UTC). At
placement the plan took 39 clusters of 15 cells, 7,642 um2 with 585 cells,
and the tie cells shared in 120 um bins fell from 1,070 to 767.

.. list-table:: Placed cells (``scripts/cell_classes.tcl``)
   :header-rows: 1

   * - database
     - 1.1 (``b9bcdbd``)
     - ``659b679``
   * - ``3_place.odb``
     - 742,882 um2
     - 747,497 um2
   * - ``final/6_final.odb``
     - 796,661 um2 (51.79%)
     - 803,044 um2 (52.03%)

The finished base was 759 um2 over the 52.0% bound. Its setup slack in the
report was +0.201 ns and its hold slack +0.10 ns, but it failed three other
ways, each found before a full sign-off:

- Four spare flops took the raw ``core_rst_n`` or ``mem_rst_n`` from a
  reset synchronizer's own flop, their nearest register. Sign-off's
  ``crossings`` failed them (a synchronizer's first stage that feeds
  nothing), and so does ``scripts/check_spares.tcl`` since ``223bff8``
  (``RESET_B on the raw reset``, 35 of 39).
- ``make check-tree`` found a gated ring leaf,
  ``clkbuf_5_0_0_u_win_align.rows[0].prev_clk``, at 165.6 ps against
  150 ps at typical, with 189.7 fF of wire.
- A variant with the timing-driven placement's buffers discarded
  (``GPL_KEEP_OVERFLOW=0``) placed 11,326 um2 less but reached global route
  at -0.662 ns against +0.002 ns. Keeping only the second timing-driven
  pass (``GPL_KEEP_OVERFLOW=0.3``) placed 25,040 um2 more. Both were
  stopped.

Commit ``223bff8`` takes the spare flop's clock and reset from the nearest
register with a synchronized reset, runs the greedy cover on eight grids and
keeps the fewest clusters (37 on the same placement), groups ties in 200 um
bins, and sizes down off the critical paths at the end of the placement
repair (``repair_timing -recover_power 100``, 2,716 um2 on the ``659b679``
placement at an unchanged worst slack).

Metal-only revision: four mappings on the ``659b679`` base
----------------------------------------------------------

Each mapping ran as one metal-only round (``ECO_METAL_ONLY=1``) on the
finished base of build r15a. Every round kept every cell with its master,
place and orientation and renamed three spare flops, and rerouted 68 or 69
nets in 4 to 5 minutes of detailed routing without a violation.

.. list-table::
   :header-rows: 1

   * - mapping
     - spares used
     - core_clk setup
     - failing endpoints
     - fetch loop to registers, to SRAM address
   * - 1: 1.1's gates, each the nearest spare to the width registers (``b06b9bb``)
     - 23
     - -0.217 ns
     - 2
     - -0.217, +0.686 ns
   * - 2: stages taken along the way to the AND
     - 23
     - -0.616 ns
     - 89
     - -0.616, -0.003 ns
   * - 3: bit 1 as a majority (two NANDs and an OAI)
     - 25
     - -0.028 ns
     - 1
     - -0.028, +0.826 ns
   * - 4: bit 0 on an AOI, gating by one OAI at the most critical use (``fd939ef``)
     - 24
     - +0.084 ns
     - 0
     - +0.084, +0.752 ns

Each cluster holds one multiplexer and one XOR. Mapping 1 took 1.1's gates
as they were, and bit 1's multiplexer and XOR came from a second cluster
128 um east of the first and back, which cost two long wires on the path
from ``band_threshold[0]`` to ``u_fetch_ctrl.tags[16].match_loaded``:

.. code-block:: text

   0.619    2.874 ^ u_config.band_threshold[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.180    3.054 v spare_22_inv_1_0/Y (sg13g2_inv_1)
   0.456    3.510 ^ spare_22_nor2_1_1/Y (sg13g2_nor2_1)
   0.508    4.018 ^ spare_20_mux2_1_0/X (sg13g2_mux2_1)
   0.302    4.320 ^ spare_22_mux2_1_0/X (sg13g2_mux2_1)
   0.298    4.618 v spare_22_nand2_2_0/Y (sg13g2_nand2_2)
   0.480    5.098 v spare_34_and2_1_0/X (sg13g2_and2_1)
   ...
  -0.217   slack (VIOLATED)

Mapping 2 took bit 2's stage a third of the way to the AND, which on this
base landed in a cluster 200 um south, and made it worse. Mapping 3 wrote
bit 1 as majority(~w1, t1, below_0), which needs no multiplexer or XOR, so
the compare fit one cluster, but the high width bits then took an inverter
and a NOR from the second cluster and back. Mapping 4 writes bit 0 on the
cluster's AOI with both AND inputs on ``w0``, which frees a NOR for the high
bits, and gates the class with one OAI and an inverter at the decision use
of the class with the least slack (``place20266/A``, 1.736 ns on the base),
so the chain has one long wire:

.. code-block:: text

   0.902    3.160 ^ u_config.band_threshold[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.268    3.428 v spare_22_o21ai_1_0/Y (sg13g2_o21ai_1)
   0.124    3.552 ^ spare_22_nand2_1_0/Y (sg13g2_nand2_1)
   0.223    3.776 ^ spare_22_mux2_1_0/X (sg13g2_mux2_1)
   0.322    4.097 v spare_22_nand2_2_0/Y (sg13g2_nand2_2)
   0.309    4.406 ^ spare_34_o21ai_1_0/Y (sg13g2_o21ai_1)
   0.383    4.789 v spare_34_inv_1_0/Y (sg13g2_inv_1)
   ...
   0.084   slack (MET)

A sign-off of mapping 4 without DRC, power, IR drop and the testbench groups
(``--only`` the layout and timing groups, ``--out r15a_so_eco4``) passed
``frozen`` (10 of 10, with ``base_layers`` and the TopMetal layers),
``equiv`` (76 s), ``rtl``, ``slack``, ``electrical``, ``routing`` and the
rest, and failed on the base's raw-reset spares (``crossings``), the base's
ring leaf (``clocks``, 164.76 ps) and five antenna violations:

.. code-block:: text

   eco_band_spare_34_buf_4_0_out  _49686_/B              Metal3  242.37
   eco_band_spare_34_buf_4_0_out  _65441_/A1             Metal3  304.63
   eco_band_threshold_payload_2   spare_19_mux2_1_0/A0   Metal4  494.82
   eco_wide_45                    spare_34_o21ai_1_0/A2  Metal3  242.54
   net21526                       spare_34_sdfrbpq_1_0/SCE  Metal3  288.76

The round's own ``check_antennas`` had reported the same four nets without
stopping, and ``repair_antennas -jumper_only`` after the detailed route
found them but inserted nothing. The last net is a scan-enable branch of the
base that the router moved beside the new nets.

Two more rounds on the same base tried to mend the antennas by the router
alone, each with mapping 4:

- ``repair_antennas -jumper_only -ratio_margin 30`` between the incremental
  global route and the detailed route found five nets, and the detailed
  route then stopped at once with ``DRT-1231`` (``spare_30_mux2_1_0/A1`` has
  no access point), a pin of an unused spare on a rerouted tie net that had
  routed without trouble in every earlier round.
- ``set_routing_layers -signal Metal2-Metal3`` around the incremental global
  route, and again for the violating nets after the detailed route, left the
  same four new nets over the rule in two rounds (``payload_2`` at 491 on
  Metal4 again), so the limit did not reach the incremental route.

Commit ``d948c3a`` puts two ``sg13g2_antennanp`` in each cluster, tied low
like the other spares, and the metal-only round wires the nearest free one
to each pin over the rule and routes the net and the diode's old tie net
again, for up to three rounds, and stops if any net remains over the rule.

Base with the second plan (``223bff8``, build r16)
--------------------------------------------------

``make finish`` from 00:25 to 01:40 UTC. The greedy cover on eight grids
took 37 clusters (555 cells, 7,250 um2), the 200 um tie bins left 725 tie
cells (5,262 um2), and power recovery at placement resized 657 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``b9bcdbd``)
     - ``659b679`` (r15a)
     - ``223bff8`` (r16)
   * - placed cells at ``3_place``
     - 742,882 um2
     - 747,497 um2
     - 744,071 um2
   * - placed cells, finished
     - 796,661 um2 (51.79%)
     - 803,044 um2 (52.03%)
     - 800,900 um2 (51.95%)
   * - core_clk setup (report)
     - +0.185 ns (sign-off)
     - +0.201 ns
     - -0.008 ns
   * - worst clock pin at typical (``make check-tree``)
     - 127.8 ps
     - 165.6 ps
     - 150.7 ps

The recovery had downsized cells on the fetch decision: the base missed
setup by 8 ps at ``u_fetch_ctrl.tags[31].match_loaded``, through a
``sg13g2_buf_1`` driving eight loads (0.627 ns) and a ``sg13g2_nor3_1`` at
1.13 ns of slew. Commit ``d948c3a`` keeps every cell under 1 ns of slack on
the placement estimate from the recovery (7,533 cells on the ``659b679``
placement, which then gave back 1,833 um2 instead of 2,716 at an unchanged
worst slack of +0.01 ns), and the base's routed rounds now hold clock pins
to 175 ps at the slow corner instead of 190 ps.

Base with the third plan (``d948c3a``, build r17)
-------------------------------------------------

``make finish`` from 01:49 to 02:54 UTC. The plan took 37 clusters of 16
cells (592 cells with the tie cells, 7,385 um2), and power recovery resized
417 cells, 7,037 being kept as under 1 ns of slack.

.. image:: images/metal_eco_d948c3a.png
   :alt: Base of commit d948c3a, cells by kind: flops blue, logic green, clock buffers red, SRAMs grey

.. list-table:: Finished bases by class (``scripts/cell_classes.tcl``, um2)
   :header-rows: 1

   * - class
     - 1.1 (``b9bcdbd``)
     - ``659b679``
     - ``223bff8``
     - ``d948c3a``
   * - spares
     - 1,183
     - 7,642
     - 7,250
     - 7,385
   * - tie cells
     - 7,751
     - 5,567
     - 5,262
     - 5,262
   * - timing-driven placement buffers
     - 49,473
     - 49,392
     - 46,873
     - 47,583
   * - hold buffers
     - 5,895
     - 7,463
     - 6,956
     - 10,043
   * - repair buffers
     - 6,844
     - 7,310
     - 9,482
     - 9,734
   * - all placed cells
     - 796,661
     - 803,044
     - 800,900
     - 804,917
   * - utilization with the SRAMs
     - 51.79%
     - 52.03%
     - 51.95%
     - 52.04%

.. list-table:: Finished bases, timing and tree
   :header-rows: 1

   * - figure
     - 1.1 (``b9bcdbd``)
     - ``659b679``
     - ``223bff8``
     - ``d948c3a``
   * - core_clk setup at slow
     - +0.185 ns
     - +0.201 ns
     - -0.008 ns
     - -0.119 ns
   * - fetch loop to registers, to SRAM address
     - +0.338, +2.198 ns
     - +0.201, +1.670 ns
     - +0.044, +1.715 ns
     - -0.012, +0.498 ns
   * - worst clock pin at typical
     - 127.8 ps
     - 165.6 ps
     - 150.7 ps
     - 116.1 ps
   * - core_clk sink arrival at typical
     - 1,064.9 to 1,529.1 ps, 14 levels
     - 1,068.9 to 1,445.2 ps, 14 levels
     - 1,127.0 to 1,641.7 ps, 14 levels
     - 1,067.4 to 1,409.2 ps, 14 levels

The 175 ps clock limit brought every clock pin under 150 ps, but the
rounds then inserted 189 more hold buffers than on the ``223bff8`` base
(615 against 426, 3,087 um2), and the base finished 2,632 um2 over the 52%
bound. Its worst path is the one that the earlier releases left unedited,
from ``u_band_sizer.b_row[2]`` through an ``sg13g2_nor4_2`` that drives
109 fF at 1.45 ns of slew (1.308 ns) to
``u_fetch_ctrl.tags[16].match_loaded``. A sign-off of the base without DRC
and the testbench groups (``--out r17_so_base``) passed 18 groups, ``lvs``,
``equiv``, ``crossings`` and ``clocks`` among them, and failed two:

.. code-block:: text

   FAIL  antenna   net17169 on Metal3 at _79103_/B (ratio 309.61, at most 200.00)
   FAIL  slack     setup/func/slow_1p08V_125C: -0.11945 ns, u_band_sizer.b_row[2]$_DFFE_PN0P_/Q
                   to u_fetch_ctrl.tags[16].match_loaded$_DFF_PN0_/D; 1 of 13213 endpoints

``net17169`` was left over the rule by the base's own rounds, which then
reported ``check_antennas`` but did not stop on it.

The metal-only revision on this base (``make eco-layout``, mapping 4 with
the spare diodes) kept every cell and renamed three spare flops, used 24
spare gates and flops and 5 spare diodes, and left no net over the antenna
rule after two diode rounds, ``net17169`` among them:

.. code-block:: text

   eco: spare_1_antennanp_0 on net17169 for _79103_/B, 98.9 um away
   eco: spare_19_antennanp_1 on eco_band_threshold_load_n for spare_19_mux2_1_0/S, 27.9 um away
   eco: spare_19_antennanp_0 on eco_band_threshold_payload_2 for spare_19_mux2_1_0/A0, 33.1 um away
   eco: spare_35_antennanp_1 on eco_band_threshold_payload_1 for spare_35_mux2_1_0/A0, 15.9 um away
   eco: spare_1_antennanp_1 on net17169 for _79103_/B, 100.3 um away
   eco: no net breaks the antenna rules
   eco: every cell kept its master, place and orientation, 3 renamed

``make check-eco`` passed (368,611 base cells, none removed or changed, none
new, 3 renamed; 29 of 555 spares used, 526 left), and ``make mask-diff``
passed with nine layers changed, all of them metal and via layers, in 192 s:

.. list-table:: Mask layers that differ, revision against base (XOR area)
   :header-rows: 1

   * - layer
     - um2
   * - Metal1
     - 1.5
   * - Via1
     - 8.5
   * - Metal2
     - 643.7
   * - Via2
     - 24.6
   * - Metal3
     - 2,002.1
   * - Via3
     - 5.2
   * - Metal4
     - 842.6
   * - Via4
     - 1.6
   * - Metal5
     - 394.8

Activ, GatPoly, Cont, the wells and implants, TopVia1, TopMetal1 and the
rest are unchanged. Its timing, though, missed by 0.989 ns at 13 endpoints.
On this base the decision use of the class with the least slack,
``_39335_/B``, had 0.848 ns against 1.736 ns on the ``659b679`` base: its
paths to the fetch tags now carry two ``sg13g2_dlygate4sd3_1`` hold cells
(0.864 and 0.816 ns), and the compare and gating take about 1.8 ns.

A sign-off of the revision without DRC and the testbench groups (``--out
r17_so_eco``) passed ``frozen`` (10 of 10, ``base_layers`` and the TopMetal
layers held), ``antenna``, ``equiv``, ``rtl``, ``crossings``, ``clocks``,
``electrical``, ``routing``, ``ir`` and ``lvs``, 20 groups in all, and
failed ``slack`` alone:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.98922 ns, u_config.band_threshold[1]$_DFFE_PN0P_/Q
                 to u_fetch_ctrl.tags[23].match_loaded$_DFF_PN0_/D; 13 of 13216 endpoints miss

Where release 1.2 stands
------------------------

Release 1.2 is not signed off, and none of its bases has been through a
full sign-off. What was shown:

- The spare plan reaches every register and SRAM pin within 250 um with 37
  clusters (``make check-spares``), and its check fails on the bad inputs of
  ``make check-spares-test`` and on the first base's raw-reset spares.
- The band threshold revision can be made on metal and via layers alone:
  on the ``d948c3a`` base every cell, fill included, kept its master, place
  and orientation, sign-off's ``frozen`` passed with ``base_layers``, the
  revision is equivalent to the patched RTL, its antennas were mended by
  spare diodes, and its GDS differs from the base's on Metal1 to Metal5 and
  Via1 to Via4 only. On the ``659b679`` base the same mapping met setup by
  +0.084 ns.
- The cells-added difference of release 1.1 (10 against 11) is the antenna
  diode ``ANTENNA_284``, which sign-off does not count and the old
  ``scripts/check_eco.tcl`` did (``doc/layout_checks.rst``).

What is open, each with its best figure:

- Utilization: the three bases finished at 52.03%, 51.95% and 52.04%. The
  spares take about 7,400 um2 of the 6,800 um2 that release 1.1 left under
  the bound with its old spares counted, so the base's margin is about 0.1
  point, and the hold buffers alone moved by 3,087 um2 between two runs.
- Setup of the base: +0.201, -0.008 and -0.119 ns. The fetch decision's
  paths to ``u_fetch_ctrl.tags[*].match_loaded`` set it on the last two,
  through the unedited ``sg13g2_nor4_2`` stage and, on ``d948c3a``, hold
  delay cells.
- Setup of the revision: +0.084 ns on the ``659b679`` base, -0.989 ns on
  ``d948c3a``, where the decision use of the class has 0.848 ns of slack
  against 1.736 ns. The metal-only compare and gating take about 1.8 ns,
  so the revision closes only on a base whose decision uses keep about 2 ns.
- Clock slew: 190 ps at slow left 150.7 and 165.6 ps at typical, 175 ps left
  116.1 ps but cost the hold buffers above.
- The base's routed rounds left ``net17169`` over the antenna rule on
  ``d948c3a`` and went on. They now stop on it (``flow/eco.tcl``, after
  ``d948c3a``), which no build has yet exercised.
- Not run on any 1.2 base: DRC, the testbench groups, gate-level
  simulation, power, ``make signoff`` as one command, ``make release``, the
  scan flush, the layout, pin and four-state checks and the density deck.
