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
