Floorplan
=========

Anguilla-OCC is placed as one flat level in bands that follow the data flow
from south to north: the pass-through corridor, the previous-frame window
SRAMs, the window channel, the next-frame window SRAMs, the control band and
the vector SRAMs along the north edge. Both window pairs face the channel, so
the row capture, the row buffer and the lanes sit between their pins, and the
fetch loop reaches both pairs through the gap between the window halves. The
flow in ``flow/`` builds this floorplan by script from the netlist. This page
gives the figures and how they were derived.

Size
----

The core is sized from the first synthesis of the complete RTL. Synthesis maps
plain flops, and the flow swaps each one for its scan twin before the
floorplan, so the synthesized area is first corrected for scan.

.. list-table:: First synthesis (ABC buffers left out)
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - flops (``sg13g2_dfrbpq_1``)
     - 4,883
     - 239,000
   * - other cells
     - 28,248
     - 253,658
   * - all cells
     - 33,131
     - 492,658
   * - all cells, with scan flops (+14.5 um2 each)
     - 33,131
     - 563,535
   * - SRAM macros (4 of 416.64 x 118.78, 4 of 784.48 x 118.78)
     - 8
     - 570,676

The count is close to the planned 31,000 cells. The flops are fewer than the
7,300 first estimated, and the logic is larger.

Revision 4 synthesizes to 34,674 cells without ABC buffers (5,276 flops,
524,810 um2 of cells), 6.5% more cell area than the first synthesis. It
adds the registered tag compares and the row register before the lanes.

The plan's growth of 15 to 20% from synthesis to routing is too small for this
design. Placement alone grew the cell area by 24%: 10,176 repair buffers,
which the fanout limit of 8 calls for on the enables, resets and scan enable,
and 4,127 tie cells, one for each of the 1,264 SRAM tie-offs and the 2,854
flops without a reset, whose reset pin is tied high.
The tree and the repair after it add about 5% more, so the core is sized for a
growth of 1.30:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - routed cell area, 563,535 x 1.30
     - 732,596 um2
   * - with the SRAMs
     - 1,303,272 um2
   * - core at 52% utilization
     - 2,506,292 um2
   * - core at 1.6:1
     - 2,002.5 x 1,251.6 um
   * - core on the site and row grid (4,170 sites of 0.48 um, 331 rows of 3.78 um)
     - 2,001.60 x 1,251.18 um
   * - die, with 15.36 um and 15.12 um margins
     - 2,032.32 x 1,281.42 um

The margins hold the pin escapes and are a whole number of sites and rows, so
the core origin (15.36, 15.12) stays on the cell grid.

Revision 4 routed to 800,430 um2 of cells in that core, 54.7% with the SRAMs
(``runs/route_rev4.rst``), so the outline was redone from the routed area:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - routed cells and SRAMs
     - 1,371,106 um2
   * - core at 52% and 1.6:1, on the site and row grid (4,280 sites, 340 rows)
     - 2,054.40 x 1,285.20 um
   * - die, with the same margins
     - 2,085.12 x 1,315.44 um

``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk`` carry these figures, and
the limits hold the die area from here on.

Revision 5 adds 1,068 flops (the M stage of the edge detector, the registered
ring select and its slot copies), and the outline stays. Its signed-off layout
(``make signoff`` from an empty ``build/`` at commit ``95d4775``, variant
``final``, ``runs/closing_rev5.rst``) holds the cells below, counted by
``scripts/cell_classes.tcl``. Fill cells, SRAMs and the die's empty rows are
left out.

.. list-table:: Revision 5, routed
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - logic gates
     - 25,984
     - 246,907
   * - inverters
     - 4,065
     - 22,587
   * - scan flops
     - 6,344
     - 402,906
   * - clock gates
     - 16
     - 494
   * - spare cells
     - 58
     - 1,183
   * - buffers from timing-driven placement
     - 5,662
     - 49,214
   * - fanout buffers (limit of 8)
     - 1,181
     - 8,745
   * - other repair and port buffers
     - 623
     - 6,332
   * - hold buffers
     - 1,330
     - 21,718
   * - clock tree buffers
     - 2,175
     - 90,818
   * - tie cells
     - 1,068
     - 7,751
   * - antenna diodes
     - 195
     - 1,061
   * - all placed cells
     - 48,701
     - 859,719

The function takes 36,467 cells (gates, inverters, flops, clock gates and
spares), 18% more than the plan's 31,000, because the RTL revisions added
registers and the tag compares. The other 12,234 cells serve timing, the
clock tree, the fanout limit of 8 and the constants. The plan's figure is
kept as the planning estimate, and this table is the account of the layout.

Synthesis gives every constant pin its own tie cell, and revision 4 placed
4,127 of them, mostly for the reset pins of flops without a reset. After
global placement ``flow/ties.tcl`` lets one tie cell drive up to eight pins
within a 40 um grid cell, which leaves 1,068 (4,395 removed on this run).

With the SRAMs the utilization is 54.2% of the core, against the plan's 52%.
The cell area grew by a factor of 1.17 from global placement
(733,546 um2) to the finished layout and 1.16 from the repaired placement, and
``scripts/check_floorplan.tcl`` uses 1.17 and 1.15 for its estimates.

Release 1.1
~~~~~~~~~~~

Release 1.1 keeps the outline and brings the cells to the 52% target by
changing the flow's tree and repair (``runs/area_recovery.rst``). Its
finished base, laid out by ``make signoff`` from an empty ``build/`` at
commit ``b9bcdbd`` (variant ``final``), holds the cells below beside release
1.0's (``scripts/cell_classes.tcl`` on each ``6_final.odb``).

.. list-table:: Routed base, release 1.0 (``95d4775``) and 1.1 (``b9bcdbd``)
   :header-rows: 1

   * - class
     - 1.0 cells
     - 1.0 area (um2)
     - 1.1 cells
     - 1.1 area (um2)
   * - logic gates, inverters, scan flops, clock gates, spares
     - 36,467
     - 674,078
     - 36,467
     - 674,141
   * - buffers from timing-driven placement
     - 5,662
     - 49,214
     - 5,661
     - 49,473
   * - fanout, other repair and port buffers
     - 1,804
     - 15,077
     - 1,828
     - 15,997
   * - hold buffers
     - 1,330
     - 21,718
     - 361
     - 5,895
   * - clock tree buffers and dummy loads
     - 2,175
     - 90,818
     - 2,204
     - 41,864
   * - tie cells and antenna diodes
     - 1,263
     - 8,812
     - 1,351
     - 9,291
   * - all placed cells
     - 48,701
     - 859,719
     - 47,872
     - 796,661
   * - utilization with the SRAMs
     -
     - 54.2%
     -
     - 51.8%

The tree of buf_4 leaves and a buf_8 trunk, buffered every 150 um, takes
48,954 um2 less than 1.0's buf_16 tree, and the hold margin measured at the
fast corner needs 969 fewer hold buffers. The target allows 802,285 um2 of
cells in this core; the base is 5,624 um2 under it, and the band threshold
revision adds 136 um2 (``runs/area_recovery.rst``).

Bands
-----

The SRAM rows are 118.78 um high. The corridor is 35 rows, which leaves room
for the 146 west pins of the bus at 0.84 um. The rest is split evenly between
the window channel and the control band, on the row grid.

.. list-table:: Bands from south, in core coordinates (um)
   :header-rows: 1

   * - band
     - from
     - to
     - height
   * - pass-through corridor
     - 0.00
     - 132.30
     - 132.30
   * - previous-frame SRAM row
     - 132.30
     - 251.08
     - 118.78
   * - window channel
     - 251.08
     - 650.16
     - 399.08
   * - next-frame SRAM row
     - 650.16
     - 768.94
     - 118.78
   * - control band
     - 768.94
     - 1,166.42
     - 397.48
   * - vector SRAM row
     - 1,166.42
     - 1,285.20
     - 118.78

The east column beside the window SRAMs is 405 um wide and holds the result
queue. It is narrower than the 430 um first planned, because the core is
smaller than the first estimate while the window rows keep their length.

Macros
------

The SRAMs are found by master and name and placed by ``flow/floorplan.tcl``.
Their signal pins lie along one long edge, which is the south edge in R0.

.. list-table:: Macro placement (die coordinates, lower left, um)
   :header-rows: 1

   * - instance
     - x
     - y
     - orientation
     - pins face
   * - ``u_win_prev_lo``
     - 15.36
     - 147.42
     - MX
     - north, into the channel
   * - ``u_win_prev_hi``
     - 879.84
     - 147.42
     - MX
     - north
   * - ``u_win_next_lo``
     - 15.36
     - 665.28
     - R0
     - south, into the channel
   * - ``u_win_next_hi``
     - 879.84
     - 665.28
     - R0
     - south
   * - ``u_vec_row0`` to ``u_vec_row3``
     - 109.44, 530.88, 1,137.60, 1,559.04
     - 1,181.54
     - R0
     - south, into the control band

The lower window halves are flush with the west core edge. The upper halves
start 80 um east of them, and that gap carries the fetch loop from the control
band down to the previous-frame address pins. The vector SRAMs are flush with
the north core edge and leave a gap of 190 um in the middle for the vector
stream pins and the ingress. The two SRAMs of each vector pair stand 4.8 um
apart, because abutted SRAMs break the kit's Metal1 and N-well spacing rules
(M1.b, NW.b1) at their shared edge.

Keep-outs and fences
--------------------

The following keep-outs are placed:

- Rows stop 10 um short of every SRAM edge, which leaves the pin edges their
  access and the power straps their vias.
- The two 80 um gaps between the window halves carry a partial blockage of 50%
  density, so that the placer leaves routing room at their mouths.
- Each pass-through stage is fenced in the corridor, stage 1 centred at a third
  of the core width and stage 2 at two thirds. A fence is 238.56 x 109.62 um,
  about a third full, and no other cell may enter it.

The three bus segments are then about 670 um each, within the 2.7, 5.4 and
2.9 ns that the plan gives them.

Pins
----

Pins sit on Metal3 at 0.84 um on the east and west edges and on Metal2 at
0.96 um on the north edge, two tracks apart. Each group is centred in its
stretch, and a bus runs from bit 0 upward or eastward. No pin faces the west
edge of a flush SRAM.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - stretch
   * - ``pass_in``, ``mem_clk``, ``mem_rst_n`` (between bits 71 and 72)
     - west
     - corridor
   * - ``fetch_rsp_*``, ``core_clk``, ``core_rst_n`` (between bits 31 and 32)
     - west
     - window channel
   * - ``fetch_req_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``scan_mem_in``, ``scan_mem_out``
     - west
     - control band
   * - ``vec_*``
     - north
     - gap of the vector SRAM row
   * - ``res_*``
     - east
     - window channel
   * - ``pass_out``
     - east
     - corridor, each bit level with its ``pass_in`` bit

Power grid
----------

The grid in ``flow/pdn.tcl`` has three layers:

- Metal1 rails on every row.
- TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, which run the full die
  height and are the block's supply pins.
- Metal5 straps over each SRAM, 2 um wide at a 20 um pitch.

The SRAM supplies are upright Metal4 pins, ``VDD!`` over the lower third and
``VDDARRAY!`` over the rest, both joined to ``VDD``. The Metal5 straps cross
both stretches and every ``VSS!`` pin, and TopMetal1 joins them. TopMetal2 is
left to the chip.

Spare cells
-----------

The base carries spare cells beside ``occ_config`` and ``occ_fetch_ctrl``,
the units that the band threshold revision changes. ``flow/spares.tcl`` adds
them in ``flow/place.tcl`` after global placement and before the scan chains
are stitched, so the spare flops join the chains and the clock tree like any
other register. Each unit gets the same set, placed around the centroid of
the unit's own flops:

.. list-table::
   :header-rows: 1

   * - master
     - cells a unit
   * - ``sg13g2_sdfrbpq_1``
     - 6
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 4 each
   * - ``sg13g2_mux2_1``
     - 3
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_and2_1``
     - 2 each
   * - ``sg13g2_xor2_1``
     - 1
   * - ``sg13g2_tielo``
     - 1

The flops are named ``<unit>_spare_flop_<n>``, the gates
``<unit>_spare_<function>_<n>`` (``u_fetch_ctrl_spare_nor2_0``) and the tie
cell ``<unit>_spare_tie``, which drives ``<unit>_spare_tie_net``.
``scripts/check_layout.tcl`` and ``scripts/check_eco.tcl`` find the spares by
these names.

A spare flop takes the clock and reset of one of the unit's flops and its
scan enable from ``scan_en``, so the tree builder hangs it on a leaf beside
the unit. Its data input is on the tie net, and so is every input of a spare
gate. After the supplies are connected the spare gates are made
``dont_touch``, so that repair and sizing leave them alone. The flops are
not, because the tree builder must reach them. Tie sharing
(``flow/ties.tcl``) skips the spare tie cells.

A wider plan, with clusters over the whole standard-cell area for a change on
metal and via layers alone, is part of the flow of commit ``7e97a31``. The
revision script and the checks that use it are kept in ``eco/metal_only`` and
run with that flow (``runs/metal_eco.rst``).

Scan and clock tree
-------------------

After global placement the scan flops are stitched by location into eight
``core_clk`` chains of 624 or 625 flops and one ``mem_clk`` chain of 290
flops (revision 4, with the twelve spare flops). The order is a serpentine over
40 um strips, cut into equal parts, and no chain ends on a synchronizer's
first stage.

The clock tree uses leaves of at most six sinks. On the leaves that serve
``occ_config`` and ``occ_fetch_ctrl`` the tree builder's dummy load is removed,
so they keep six sinks and room for the band threshold revision. The SRAM
clock pins are taken off the clock net before the tree is built, since the
builder would give them a macro tree of their own, and each is then hung on
the nearest ungated register leaf that serves neither of those two units.

Building and checking
---------------------

You build the layout with the flow targets of the top-level ``Makefile``, each
of which runs OpenROAD-flow-scripts on ``flow/config.mk`` into
``build/flow``:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - ``1_synth.v`` and ``1_synth.odb``
   * - ``make floorplan``
     - ``2_floorplan.odb``: macros, pins, fences, scan flops and grid
   * - ``make place``
     - ``3_place.odb``, with the chains stitched
   * - ``make cts``, ``make grt``, ``make route``, ``make finish``
     - the later stages
   * - ``make ci-place``
     - a clean run through global placement, with its checks
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl`` on the placed database
   * - ``make early``
     - the early sign-off run on the placed database

``make check-floorplan`` holds the placed database and ``flow/config.mk`` to
these targets:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - outline
     - core aspect 1.6 within 0.02, long side east-west
   * - utilization
     - cell and macro area over the core at 52% within 3 points; before the
       clock tree the cell area counts 25% more after global placement and
       15% more after the placement repair, the growth measured to routing
       in the third pass of ``runs/route_rev4.rst``
   * - macros
     - previous-frame pair MX, others R0, lower halves flush west, vector SRAMs
       flush north, no row within 10 um of any SRAM, two partial blockages
   * - pins
     - every signal pin on its edge, none beside a flush SRAM
   * - layers
     - ``MAX_ROUTING_LAYER`` Metal5, signal pins on Metal1 to Metal5, supply
       pins on TopMetal1, no shape on TopMetal2
   * - scan
     - every flop scanned, eight ``core_clk`` chains and one ``mem_clk`` chain
       from their input to their output port, one clock each, none ending on
       a synchronizer's first stage

Any failed line makes the script exit with status 1.
