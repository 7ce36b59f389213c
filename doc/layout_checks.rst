Layout checks
=============

Several targets of the specification are judged on the layout by
``scripts/check_layout.tcl`` rather than by the sign-off command: the
utilization of the core, the clock arrival at the registers that serve each
interface, the clock tree's leaves, the spare cells kept for the band
threshold revision, the SRAM clocks, and the two ``mem_clk`` stages of the
pass-through bus. The script reads a placed or routed database into OpenROAD
with the slow corner (``sg13g2_stdcell_slow_1p08V_125C`` and the SRAMs'
``slow_1p08V_125C`` views) and the ``func`` mode of
``flow/constraints/anguilla_occ.sdc``.

Running the checks
------------------

You run the checks with ``make check-layout``, which takes the newer of the
base revision's ``6_final.odb`` and ``3_place.odb`` and the SPEF beside it, if
one exists. ``make check-layout DB=path SPEF=path`` takes another database.
The script itself is driven by environment variables:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``CHECK_ODB``
     - none, required
     - database to check
   * - ``CHECK_SPEF``
     - empty
     - parasitics; without them the wires are estimated from placement with the flow's layer RC
   * - ``CHECK_SDC``
     - ``flow/constraints/anguilla_occ.sdc``
     - constraints, read with ``MODE`` set to ``func``
   * - ``CHECK_UTIL_MIN``, ``CHECK_UTIL_MAX``
     - 45, 52
     - utilization window in percent
   * - ``CHECK_PRE_TREE``
     - 0
     - 1 lets a database without a clock tree through the clock checks unjudged
   * - ``CHECK_SPARES``
     - 1
     - 0 reports the spare rows as not judged, for a revision that has used its spares
   * - ``FLOW_HOME``
     - ``/opt/orfs/flow``
     - where the platform's layer RC is read from

Each check prints a ``PASS`` or ``FAIL`` line with its figure, and the last
line is ``LAYOUT CHECK PASS`` or ``LAYOUT CHECK FAIL``. A section that cannot
be computed, for example because a register has no timed path, prints a
``FAIL`` line with the reason. The script exits with 1 on any failure.

Utilization
-----------

The utilization is the area of the standard cells and the SRAM macros over the
core area. Fillers and decaps are left out, and the clock tree, repair buffers,
tie cells and antenna diodes are counted, so the figure can be compared from
placement to the finished database. The specification's target is 52%, and
the check passes from 45% to 52.0%. Above 52.0% the core is fuller than the
target allows. Below 45% the core is more than 15% larger than the cells need,
and its size is redone from the synthesis as described in :doc:`floorplan`.
The upper bound was 55% up to release 1.0, whose base reads 54.2% and now
fails the check (``runs/area_recovery.rst``).

Note that a placed database has no clock tree yet and reads a few points lower
than the same design after the tree. ``scripts/check_floorplan.tcl`` adds an
allowance for the tree on a placed database, and this script does not.

Clock arrival at port registers
-------------------------------

A port register captures an input port through logic only, or drives an output
port through logic only. The script finds them from the ports of each
interface:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - ports
   * - ``vec_*``
     - ``core_clk``
     - ``vec_valid``, ``vec_data``, ``vec_ready``
   * - ``fetch_req_*``
     - ``core_clk``
     - ``fetch_req_valid``, ``fetch_req_addr``, ``fetch_req_ready``
   * - ``fetch_rsp_*``
     - ``core_clk``
     - ``fetch_rsp_valid``, ``fetch_rsp_data``, ``fetch_rsp_ready``
   * - ``res_*``
     - ``core_clk``
     - ``res_valid``, ``res_data``, ``res_ready``
   * - ``pass_in*``
     - ``mem_clk``
     - ``pass_in``
   * - ``pass_out*``
     - ``mem_clk``
     - ``pass_out``

For every interface and clock the script prints the number of registers and
the least, greatest and mean clock arrival (the insertion delay), and the
spread between least and greatest (the skew). The arrival is the clock network
delay that the hold check at the register's ``D`` pin uses, which is the late
arrival with the 5% derate. The SRAMs are not port registers here.

A clock tree is taken to exist when every port register has at least one
buffer between its clock port and its clock pin. Only then are the clocks
propagated, as in the flow after the tree is built. Without a tree the
arrivals are ideal and all zero, and the check fails. ``CHECK_PRE_TREE=1``
turns that failure into a ``NOT JUDGED`` line and the last line into
``LAYOUT CHECK PARTIAL``. It is meant for work on a placed database and never
for a database that is handed on. A port register that no clock reaches fails
the check with or without a tree.

The skew is reported here for the integration notes and is not held to a
limit. The sign-off timing check judges the skew at port registers against its
own limit, with extracted parasitics and at every corner. On a database without
a SPEF the figures rest on placement estimates.

Clock tree
----------

The tree is judged on its leaves, on the clocks of the spare flops and on the
SRAM clocks. These checks need a clock tree, found as for the clock arrival.
On a database without one they fail, or print ``NOT JUDGED`` with
``CHECK_PRE_TREE=1``. The spare clusters and the other pins of the spare
flops are judged with or without a tree.

The script walks each clock of the constraints forward from its source port
through buffers, inverters and the ``CLK`` pin of clock gates, and prints the
number of nets, leaves and clocked flops of each clock. A leaf is a net of
this network that is driven by a buffer or an inverter and clocks at least one
flop. The sinks of a net are all of its input pins. Note that the dummy loads
(``clkload*``) that the tree builder adds to balance a leaf count as sinks.

.. list-table::
   :header-rows: 1

   * - check
     - judged on
     - limit
   * - clock fanout
     - every net driven by a buffer or inverter of the clock network, or by a ``clkbuf*`` or ``clkinv*`` cell
     - 8 sinks
   * - configuration and fetch leaves
     - the net on the ``CLK`` pin of every flop named ``u_config.*`` or ``u_fetch_ctrl.*``
     - a leaf of at most 6 sinks
   * - spare clusters
     - every cell named ``spare_*``, grouped by cluster
     - each cluster holds its tie cell and the mix given under `Spare clusters`_, every gate input is on the cluster's tie net, and the gates and the tie cell are ``dont_touch``
   * - spare flops
     - ``D``, ``SCE``, ``SCD`` and ``Q`` of every spare flop
     - ``D`` on the cluster's tie net, ``SCE`` from ``scan_en``, ``SCD`` driven by a flop or a scan input port, ``Q`` driving an ``SCD`` or a scan output port
   * - spare flop clocks
     - ``CLK`` of every spare flop
     - a leaf with no clock gate above it
   * - SRAM clocks
     - ``A_CLK`` of every ``RM_IHPSG13_1P_*`` macro
     - a leaf that also clocks a flop and has no clock gate above it, on exactly 8 macros

The spare rows judge the base, whose spares must all be unused. The band
threshold revision wires spare gates and flops into its logic, so ``make
eco-signoff`` runs this script on the revision with ``CHECK_SPARES=0``. The
spare rows are then reported as not judged, and the script ends in ``LAYOUT
CHECK PARTIAL`` at best. The spares that the revision used are listed by
``scripts/check_eco.tcl`` instead (below).

The limit of 6 sinks keeps two sinks free on the leaves of the configuration
and fetch decision flops, so that a later revision can hang a flop there
without rebuilding the tree. The band threshold revision does not need them,
because its new flops are spare flops that already sit on tree leaves.
The scan walks pass through buffers and inverters, so a scan port buffer or a
repair buffer on the chain is accepted. An SRAM whose clock hangs on a macro
tree of its own has a leaf that clocks no flop, and fails the SRAM check. The
SRAMs take the ungated ``core_clk``, so a leaf below the clock gate of a ring
entry or a lane fails it too, even though it clocks flops.

The fanout line names the net with the largest fanout, and the leaf line gives
the number of configuration and fetch leaves and their largest sink count. The
spare lines give the number of complete clusters, gates and flops, with the
first ten problems listed above each line. The SRAM check lists each macro's
leaf with its sinks and flops. Nets driven by a clock port or a clock gate are
left to the sign-off fanout check.

Pass-through stages
-------------------

Each ``pass_in[i]`` is walked forward through buffers, delay cells and
inverters. A flop entered at ``D`` counts as a stage, and the walk goes on from
its ``Q``. Scan pins and antenna diodes are skipped. A bit passes when its only
endpoint is ``pass_out[i]``, it crosses exactly two flops, both clocked from
``mem_clk``, and it is inverted an even number of times. Any other cell on the
way fails the bit. The check prints the number of bits checked, which must be
144.

Spare clusters
--------------

The spare cells are placed by ``flow/spares.tcl`` after global placement,
before the scan chains are stitched. Clusters are spread over the
standard-cell area so that every register and every signal pin of the SRAMs
has a cluster within 250 um (Manhattan). The clusters are chosen against
230 um, which leaves 20 um for legalization and repair to move the registers
after global placement. Cluster ``N`` consists of the tie cell
``spare_N_tie``, which drives ``spare_N_tie_net``, and the cells
``spare_N_<function>_<k>``, whose master is ``sg13g2_<function>``. Every
cluster holds the same mix:

.. list-table::
   :header-rows: 1

   * - master
     - cells per cluster
   * - ``sg13g2_tielo``
     - 1
   * - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_buf_4``
     - 1
   * - ``sg13g2_nand2_1``
     - 2
   * - ``sg13g2_nand2_2``
     - 1
   * - ``sg13g2_nor2_1``
     - 1
   * - ``sg13g2_and2_1``
     - 1
   * - ``sg13g2_xor2_1``
     - 1
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_a21oi_1``
     - 1
   * - ``sg13g2_o21ai_1``
     - 1
   * - ``sg13g2_antennanp``
     - 2

Every gate input, and each spare diode, is tied low, and the gates and the tie cells are
``dont_touch`` so that repair leaves them alone. The spare flop is not
``dont_touch``, because the tree builder stops at a ``dont_touch`` sink. It
takes ``D`` from the tie, its scan enable from ``scan_en``, and the clock and
reset of the nearest register whose reset is synchronized and whose clock is
not gated, so it joins a scan chain and a tree leaf like any other register.
Only the reset synchronizers' own flops may sit on a raw reset.

You run ``make check-spares``, which runs ``scripts/check_spares.tcl`` on the
same database as ``make check-layout``, or on ``DB=path``. The reach and the
mix are read from ``flow/spares.tcl``. The script prints each cluster with its
centroid (the mean of its cells' centres), its cells, the number of registers
that have it as the nearest cluster and the farthest of them, followed by
these checks:

.. list-table::
   :header-rows: 1

   * - check
     - judged on
     - passes when
   * - clusters
     - every cell named ``spare_*``
     - every cluster holds exactly the mix and its tie cell on the expected masters, and every name follows ``spare_N_tie`` or ``spare_N_<function>_<k>``
   * - register reach
     - the centre of every flop and clock gate other than the spares
     - a cluster centroid lies within 250 um
   * - SRAM pin reach
     - every signal pin of the SRAM macros
     - a cluster centroid lies within 250 um, on exactly 8 macros
   * - spare gate inputs
     - every input of a spare gate, and each cluster's tie net
     - the input is on ``spare_N_tie_net``, which ``spare_N_tie`` drives
   * - dont_touch
     - every spare gate and tie cell
     - the cell is ``dont_touch``
   * - spare flop inputs
     - ``D``, ``RESET_B`` and ``SCE`` of every spare flop
     - ``D`` is on the tie net, ``RESET_B`` is driven and does not reach an input port through buffers and inverters alone, and ``SCE`` comes from ``scan_en``
   * - spare flop scan chains
     - ``SCD`` and ``Q`` of every spare flop
     - ``SCD`` is driven by a flop or a scan input port, and ``Q`` drives an ``SCD`` or a scan output port
   * - spare flop clocks
     - ``CLK`` of every spare flop
     - the pin is on a buffer or inverter net that a clock port reaches, with no clock gate above it

On a database without ``clkbuf_*`` or ``clkinv_*`` cells the clock row is
reported as ``NOT JUDGED``, and a passing run ends ``SPARE CHECK PASS (spare
flop clocks not judged)``. On a database whose scan chains are not stitched a
note is printed and the chain row fails. A section that cannot be computed
prints a ``FAIL`` line with the reason, and a database without any spare cell
stops at once. The last line is ``SPARE CHECK PASS`` or ``SPARE CHECK FAIL``,
and the script exits with 1 on any failure.

The two databases below have been checked. The first is the finished base
built from commit ``659b679``, whose four spare flops on a raw reset led to
the reset rule of ``flow/spares.tcl``. The second is the global placement
(``3_3_place_gp.odb``) of the base built from commit ``223bff8``, which has no
clock tree yet.

.. list-table::
   :header-rows: 1

   * - check
     - finished base, ``659b679``
     - global placement, ``223bff8``
   * - clusters
     - 39 of 39 complete, 585 cells
     - 37 of 37 complete, 555 cells
   * - register reach
     - farthest of 6,360 registers at 229.2 um
     - farthest of 6,360 registers at 230.6 um
   * - SRAM pin reach
     - farthest of 2,120 pins at 233.9 um
     - farthest of 2,128 pins at 233.9 um
   * - spare gate inputs
     - 507 gates, none off the plan
     - 481 gates, none off the plan
   * - dont_touch
     - 507 gates and 39 tie cells, all set
     - 481 gates and 37 tie cells, all set
   * - spare flop inputs
     - FAIL, 35 of 39 (``spare_0`` and ``spare_6`` on ``mem_rst_n``, ``spare_7`` and ``spare_23`` on ``core_rst_n``)
     - 37 of 37
   * - spare flop scan chains
     - 39 of 39
     - 37 of 37
   * - spare flop clocks
     - 39 of 39, with 1,966 tree cells
     - not judged
   * - last line
     - ``SPARE CHECK FAIL (1 failed)``
     - ``SPARE CHECK PASS (spare flop clocks not judged)``

``scripts/check_spares_test.sh DB`` (``make check-spares-test DB=path``) runs
the check on the database, which must pass, and on copies written from it,
which must fail with the expected message. CI runs it on its own global
placement (``ci/3_3_place_gp.odb``).

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected
   * - ``good``
     - the database as given
     - exit status 0
   * - ``untied``
     - the first input of the first spare gate by name in the lowest cluster moved onto the reset net of that cluster's flop
     - the pin named as ``is on`` another net
   * - ``removed``
     - the cluster that alone reaches some register removed
     - ``FAIL  register reach``
   * - ``none``
     - every spare cell removed
     - ``no spare cells found``
   * - ``absent``
     - a file that does not exist
     - ``does not exist``

On the ``223bff8`` placement all five cases behaved as expected (5 passed, 0
failed, in 9 s). Its ``untied`` copy moved ``spare_0_a21oi_1_0/A1``, and its
``removed`` copy lost ``spare_35``, after which the farthest register read
356.7 um from its nearest cluster. On the ``659b679`` finished base the four
bad copies failed as expected, but the ``good`` case failed as well, on the
four spare flops on a raw reset, so the test ended with 4 passed and 1 failed.

Revision against the base
-------------------------

The band threshold revision is a metal-only change of the base's routed
database. Every cell of the base, fill and antenna cells included, keeps its
master, location and orientation, and the revision only rewires spare cells
and routes the touched nets again. Three spare flops become the threshold
register and take its synthesized names in place, such as
``u_config.band_threshold[0]$_DFFE_PN0P_``. ``scripts/check_eco.tcl``
compares the revision's ``6_final.odb`` with the base's. The sign-off command
keeps the ports, pins, outline, clock tree and base layers through its
``[frozen]`` table, and this script judges the rest of what the revision must
leave alone. You run it with ``make check-eco``, or as follows:

.. code-block:: shell

   CHECK_ODB=build/flow/results/ihp-sg13g2/anguilla_occ/eco/6_final.odb \
   CHECK_BASE=build/flow/results/ihp-sg13g2/anguilla_occ/final/6_final.odb \
   openroad -no_init -no_splash -exit scripts/check_eco.tcl

The revision is read as the design and the base into a second odb database in
the same session. Renaming keeps an instance's database id. A base cell named
``spare_*`` that is missing from the revision is therefore taken as renamed
when the revision cell with its id has a new name and the same master,
location and orientation, and the rows below follow it under its new name.

.. list-table::
   :header-rows: 1

   * - check
     - judged on
     - passes when
   * - SRAM macros
     - every macro of either database
     - present in both, with the same master, location and orientation
   * - base layers
     - every cell of either database, fill and antenna cells included
     - every base cell is present or renamed, with the same master, location and orientation, and the revision has no other new cell
   * - power grid
     - special wires of ``VDD`` and ``VSS``
     - the same shapes, each taken as its layer (or via) and box
   * - pass-through flops
     - every flop of the base named ``u_pass_through.*``
     - present, with the same master, location and orientation
   * - new flops
     - every flop of the revision whose name is not in the base
     - see below
   * - spare cells
     - every spare gate and flop of the base
     - reported only
   * - changes
     - every cell except fill, decap, antenna, tap and endcap cells
     - reported only

A new flop must be a renamed spare flop, and a flop without such a match
fails. Its ``CLK`` must be on a net driven by a ``clkbuf_*`` cell of the base,
with at most 8 sinks, and the spare must have been on the same net and buffer
in the base. Its ``SCD`` must be on a net driven by a port or by a cell other
than a tie cell, which places the flop on a scan chain.

A spare is counted as used when an input that its tie held is on another net,
or when an output drives other loads than in the base. Loads are compared
rather than counted, because a spare flop already drives the next flop of its
chain. The spare row lists every used spare and the used and unused spares by
master, and fails only when it cannot be computed, for example on a base
without ``spare_*`` cells.

The changes row matches cells by name and leaves out the LEF classes ``CORE
SPACER``, ``CORE ANTENNACELL``, ``CORE WELLTAP`` and ``ENDCAP``. A cell is
moved when its location or orientation differs and resized when its master
does, and it can be both. The first line of the row counts a renamed spare as
renamed. The second line gives the figures as the sign-off command's
``[frozen]`` check counts them, with a renamed spare as one cell added and one
removed. The counts are not judged here, since sign-off holds cells added plus
moved to 400.

Antenna diodes are left out because the sign-off command does not count them.
On the band threshold revision of release 1.1 (commit ``b9bcdbd``), an
all-layer revision that added, moved and resized cells, sign-off counted 10
cells added and the earlier version of this script counted 11. The extra cell
was the antenna diode ``ANTENNA_284`` (``sg13g2_antennanp``), which the reroute
had placed on the net ``eco_band_threshold_far_0``. On the same pair the
present script prints ``cells_added 10, cells_removed 3, cells_resized 2,
cells_moved 11``, the sign-off figures. It fails that pair in the base-layer,
new-flop and spare rows, because that revision moved and resized cells and its
spares did not follow the ``spare_*`` names.

Every problem is printed as a ``FAIL`` line (the first 20 of each check),
followed by a ``PASS`` or ``FAIL`` line for the check. The last line is
``ECO CHECK PASS`` or ``ECO CHECK FAIL``, and the script exits with 1 on any
failure or when either database cannot be read.

The figures below come from the finished base built from commit ``659b679``
and the metal-only revision made on it in the same build (``eco_a1``, with
``eco/band_threshold.tcl`` of commit ``b06b9bb``). The script passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SRAM macros
     - 8 in the base, 0 changed
   * - base layers
     - 368,893 cells in the base, 0 removed or changed, 0 new
   * - power grid
     - 47,585 shapes in the base, 0 differ
   * - pass-through flops
     - 288 in the base, 0 changed
   * - new flops
     - 3, all renamed from the flops of ``spare_22``, ``spare_20`` and ``spare_19``, each on its spare's leaf of 6 sinks
   * - spare cells
     - 546 in the base, 23 used (3 flops and 20 gates), 523 left
   * - changes
     - cells added 0, removed 0, renamed 3, moved 0, resized 0
   * - sign-off figures
     - ``cells_added 3, cells_removed 3, cells_resized 0, cells_moved 0``

``scripts/check_eco_test.sh base.odb revision.odb`` (``make check-eco-test``)
runs the check on the revision, which must pass, and on copies of it with one
edit each, which must pass or fail with the expected message:

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - expected
   * - ``good``
     - none
     - pass, ``0 removed or changed, 0 new``
   * - ``sram_moved``
     - the first SRAM moved 10 um east
     - ``SRAM macros in the base, 1 changed``
   * - ``pass_moved``
     - ``u_pass_through.stage2[7]`` moved one row up
     - ``pass-through flops in the base, 1 changed``
   * - ``pass_resized``
     - ``u_pass_through.stage1[100]`` resized to ``sg13g2_sdfrbpq_2``
     - ``pass-through flops in the base, 1 changed``
   * - ``grid_strap``
     - a ``Metal5`` strap of ``VDD`` copied 1 um higher
     - ``FAIL  VDD and VSS:``
   * - ``other_leaf``
     - a threshold flop moved to the ``mem_clk`` leaf of ``u_pass_through.stage1[0]``
     - ``left the leaf of``
   * - ``fanout``
     - pass-through flops added to a threshold flop's leaf up to 9 sinks
     - ``above 8 sinks``
   * - ``scan_open``
     - a threshold flop's ``SCD`` left open
     - ``has no scan input``
   * - ``scan_tied``
     - a threshold flop's ``SCD`` moved to a spare tie net
     - ``which is undriven or tied``
   * - ``not_spare``
     - a flop ``eco_extra_flop`` created on a threshold flop's leaf, at its location
     - ``is not a spare flop renamed in place``
   * - ``renamed_moved``
     - a threshold flop moved one site east
     - ``is not a spare flop renamed in place``
   * - ``fill_removed``
     - one fill cell removed
     - ``1 removed or changed, 0 new``
   * - ``diode_added``
     - an antenna diode added
     - ``0 removed or changed, 1 new``
   * - ``spare_used``
     - input ``A`` of an unused spare ``sg13g2_nand2_1`` moved off its tie
     - pass, ``(sg13g2_nand2_1): A off the tie``
   * - ``no_base``
     - ``CHECK_BASE`` names no file
     - ``CHECK_BASE is not set or names no readable database``

On the ``659b679`` base and its ``eco_a1`` revision all 15 cases behaved as
expected (15 passed, 0 failed, in 5 min 40 s). The ``renamed_moved`` copy
shows why the match needs the location as well as the id. Moved by 0.48 um,
``spare_22_sdfrbpq_1_0`` is reported as removed and
``u_config.band_threshold[0]$_DFFE_PN0P_`` as new.

Mask layers
-----------

A metal-only revision must reuse every mask of the base below ``Metal1``.
``scripts/gds_diff.py`` compares two GDS files layer by layer and names the
layers that differ. ``make mask-diff`` runs it on the base's and the
revision's ``6_final.gds`` on 4 threads, with ``MASK_ALLOW`` set to the metal
and via layers from ``Metal1`` to ``TopMetal2``, and writes the report to
``build/mask_diff.txt``. ``BASE=path`` and ``REVISION=path`` take other files.

The layer names are read from the PDK's KLayout layer properties
(``sg13g2.lyp``). Every layer and datatype that holds a shape or a text under
the top cell (``anguilla_occ``) in either file is compared. Polygons are
compared by an XOR in tiles of 200 um, and texts by string and position,
because they have no area. A layer name in the allowed set (``Metal1``)
allows every datatype of that layer, such as its pins, texts and fill, and a
full name (``Metal1.pin``) allows that datatype alone.

Each layer is reported with the area found only in the base, only in the
revision and in the XOR, the number of XOR polygons, the number of changed
texts, the bounding box of the change and a status of ``same``, ``differs``
or ``NOT ALLOWED``. The report is a reStructuredText table, or CSV when the
``--out`` name ends in ``.csv``. The last line is ``gds_diff: PASS`` with the
number of layers that differ, or ``gds_diff: FAIL`` with the layers outside
the allowed set. Without ``--allow`` the differences are only reported
(``DONE``).

.. list-table::
   :header-rows: 1

   * - exit status
     - meaning
   * - 0
     - every layer that differs is allowed
   * - 1
     - a layer outside the allowed set differs
   * - 2
     - an input cannot be used (a missing file, ``PDK_ROOT`` not set, a missing top cell, different database units or no shapes at all)

The script has been run on three pairs, each on 4 threads. Release 1.1's
revision is an all-layer revision, so it is expected to fail.

.. list-table::
   :header-rows: 1

   * - base
     - revision
     - result
     - time
   * - release 1.1 base (``b9bcdbd``)
     - release 1.1 band threshold revision
     - FAIL, ``Activ.drawing``, ``GatPoly.drawing``, ``Cont.drawing``, ``TEXT.drawing`` and ``Recog.diode`` differ
     - 197 s
   * - release 1.1 base (``b9bcdbd``)
     - the same file
     - PASS, 0 of 34 layers differ
     - 184 s
   * - finished base of ``659b679``
     - its metal-only revision ``eco_a1``
     - PASS, 9 of 34 layers differ (``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4``), all of them allowed
     - 196 s

Limits
------

The checks know cells by the kit's master names (``sg13g2_buf_*``,
``sg13g2_dlygate*``, ``sg13g2_inv_*``, ``sg13g2_slgcp_*``), so a clock path
through any other cell counts as not reaching a clock. Only the slow corner is
reported. The interface patterns and the pass-through width are written into
the script and must follow any change to the ports, as must the unit names,
the SRAM clock pin and the number of SRAMs. The spare checks read the mix and
the reach from ``flow/spares.tcl``, but the names ``spare_N_tie``,
``spare_N_tie_net`` and ``spare_N_<function>_<k>`` are written into
``scripts/check_layout.tcl``, ``scripts/check_spares.tcl`` and
``scripts/check_eco.tcl``.

Each check has been seen to fail on a bad input: the utilization with
``CHECK_UTIL_MAX=49.5`` on a placed database at 49.8%, the clock check on a
placed database without a tree, and the stage count on a copy of a placed
database in which the load of ``pass_out[5]`` was moved from the second stage's
``Q`` to its ``D``, which reported ``pass_in[5] has 1 stage``.

The clock tree checks have been seen to fail on copies of a tree database
edited with odb: a leaf given nine sinks (largest fanout 9), a seventh flop on
a configuration leaf after the dummy loads were removed (largest 7 sinks), the
clock pin of a fetch decision flop left open, and an SRAM clock pin left open.
An earlier tree, in which the SRAMs had a macro tree of their own, reported 0
of 8 SRAMs on a register leaf, and a tree that hung two window SRAMs on leaves
below ring entry clock gates reported 6 of 8. A placed database fails the
three checks that need a tree, and reports them ``NOT JUDGED`` with
``CHECK_PRE_TREE=1``. The detailed placement of commit ``223bff8`` fails
them, and ends ``LAYOUT CHECK PARTIAL`` with ``CHECK_PRE_TREE=1``. Its spare
clusters and spare flops pass in both runs.

The spare rows have been seen to fail on one copy of the finished base of
commit ``659b679`` with four edits. Input ``A1`` of ``spare_0_a21oi_1_0`` was
moved onto a reset net and ``spare_5_nand2_1_1`` was removed, which gave 38 of
39 clusters complete with 2 problems. The ``SCD`` of ``spare_3_sdfrbpq_1_0``
was left open, which gave 2 flop problems, because the flop that fed it then
drives no ``SCD``. The ``CLK`` of ``spare_7_sdfrbpq_1_0`` was moved to a leaf
below the clock gate of lane 0, which gave 38 of 39 flops on an ungated leaf.
On the unedited base the three rows pass. That base fails the script for other
reasons, on its utilization (52.03%, above the bound), a tree net of 15 sinks
(``clknet_7_64_0_core_clk_regs``) and the SRAM
``u_win_store.u_win_prev_lo.u_ram``, whose clock net clocks no flop.

Clock tree before sign-off
--------------------------

``make check-tree DB=path SPEF=path`` runs ``scripts/clock_tree.tcl`` on a
finished database. It walks each clock port's tree and prints its cells by
level and master (dummy loads and antenna diodes on clock nets marked), each
leaf's sinks, pin and wire load, worst sink slew and latest sink arrival at
the typical corner (the kit's typical views, the SPEF at nominal), and the
largest fanout of any tree cell with antenna diodes left out. With
``TREE_SLEW_LIMIT=150``, which the target sets, it ends ``CLOCK TREE PASS``
or ``CLOCK TREE FAIL`` and fails when a clock pin slews more than 150 ps or
a tree cell drives more than 8. ``make base-signoff`` and ``make
eco-signoff`` run it before the sign-off command, so that a tree that sign-off
would reject stops the run before hours of DRC.

These two limits are sign-off's own (clock slew at typical, fanout); the
check stands in front of sign-off and does not replace it. Its slew reads
0.9 ps above sign-off's on release 1.0's base (149.6 against 148.7 ps). As
it stands it fails on the bases of release 1.1 at ``9b2efca`` (a buf_4 leaf
at 180.5 ps) and ``3e7b29e`` (three gated tree roots driving 16 and 32
leaves; the fanout part was added after that base was built), and passes on
release 1.0's base and revision and on both revisions of release 1.1 at
``b9bcdbd`` (worst sink slew 127.8 ps against sign-off's 127.2 ps, tree
fanout at most 8; ``runs/area_recovery.rst``).
