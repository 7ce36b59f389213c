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

``make signoff`` runs the checks on the finished database of each revision
through these two targets:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - checks
   * - ``make base-signoff``
     - ``check-tree`` before the sign-off command, then ``scan-flush``,
       ``check-layout``, ``check-pins`` and ``xcheck``
   * - ``make eco-signoff``
     - ``check-tree`` before the sign-off command, then ``scan-flush``,
       ``check-layout`` with ``CHECK_SPARES=0``, ``check-pins``,
       ``check-eco`` and ``eco-xcheck``

You run the layout script alone with ``make check-layout``, which takes the newer of the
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

The tree is judged on its leaves, on the spare cells beside the configuration
and fetch decision flops, and on the SRAM clocks. These checks need a clock
tree, found as for the clock arrival. On a database without one they fail, or
print ``NOT JUDGED`` with ``CHECK_PRE_TREE=1``.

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
     - 8 sinks, antenna diodes not counted, as in Liberty's fanout
   * - configuration and fetch leaves
     - the net on the ``CLK`` pin of every flop named ``u_config.*`` or ``u_fetch_ctrl.*``
     - a leaf of at most 6 sinks
   * - spare count
     - cells named ``<unit>_spare_flop_<n>`` and ``<unit>_spare_<function>_<n>`` for the units ``u_config`` and ``u_fetch_ctrl``
     - at least 6 flops and 20 gates a unit
   * - spare clock
     - ``CLK`` of every spare flop
     - a leaf of the same clock as the unit's flops
   * - spare scan
     - ``SCD`` and ``Q`` of every spare flop
     - ``SCD`` driven by a flop or a scan input port, ``Q`` driving an ``SCD`` or a scan output port
   * - spare distance
     - origin of every spare cell
     - 150 um (Manhattan) from the centroid of the origins of the unit's flops
   * - SRAM clocks
     - ``A_CLK`` of every ``RM_IHPSG13_1P_*`` macro
     - a leaf that also clocks a flop and has no clock gate above it, on exactly 8 macros

The spare rows judge the base, which must keep its spares ready. The band
threshold revision wires three spare flops and 15 spare gates into its logic
and moves eleven of the gates beside the decision registers, so
``make eco-signoff`` runs this script on the revision with
``CHECK_SPARES=0``. The spare rows are then reported as not judged, and the
script ends in ``LAYOUT CHECK PARTIAL`` at best. The revision's new flops are
judged by ``scripts/check_eco.tcl`` instead (below).

The limit of 6 sinks keeps two sinks free on the leaves of the configuration
and fetch decision flops, so that a later revision can hang a flop there
without rebuilding the tree. The band threshold revision does not need them,
because its new flops are spare flops that already sit on tree leaves. The
scan walks pass through buffers and inverters, so a scan port buffer or a
repair buffer on the chain is accepted. An SRAM whose clock hangs on a macro tree of its own has a leaf
that clocks no flop, and fails the SRAM check. The SRAMs take the ungated
``core_clk``, so a leaf below the clock gate of a ring entry or a lane fails
it too, even though it clocks flops.

The fanout line names the net with the largest fanout, and the leaf line gives
the number of configuration and fetch leaves and their largest sink count. The
spare line gives the counts and the largest distance, with the farthest cell
of each unit above it. The SRAM check lists each macro's leaf with its sinks
and flops. Nets driven by a clock port or a clock gate are left to the
sign-off fanout check.

Pass-through stages
-------------------

Each ``pass_in[i]`` is walked forward through buffers, delay cells and
inverters. A flop entered at ``D`` counts as a stage, and the walk goes on from
its ``Q``. Scan pins and antenna diodes are skipped. A bit passes when its only
endpoint is ``pass_out[i]``, it crosses exactly two flops, both clocked from
``mem_clk``, and it is inverted an even number of times. Any other cell on the
way fails the bit. The check prints the number of bits checked, which must be
144.

Revision against the base
-------------------------

The band threshold revision is made on the base's routed database, and
``scripts/check_eco.tcl`` compares the revision's ``6_final.odb`` with the
base's. The sign-off command keeps the ports, pins, outline and clock tree of
the base through its ``[frozen]`` table, and this script judges what the
revision must leave alone apart from those. ``make eco-signoff`` runs it
through ``make check-eco``, and you can run it directly as follows:

.. code-block:: shell

   CHECK_ODB=build/flow/results/ihp-sg13g2/anguilla_occ/eco/6_final.odb \
   CHECK_BASE=build/flow/results/ihp-sg13g2/anguilla_occ/final/6_final.odb \
   openroad -no_init -no_splash -exit scripts/check_eco.tcl

The revision is read as the design and the base into a second odb database in
the same session.

.. list-table::
   :header-rows: 1

   * - check
     - judged on
     - passes when
   * - SRAM macros
     - every macro of either database
     - present in both, with the same master, location and orientation
   * - power grid
     - special wires of ``VDD`` and ``VSS``
     - the same shapes, each taken as its layer (or via) and box
   * - pass-through flops
     - every flop of the base named ``u_pass_through.*``
     - present, with the same master, location and orientation
   * - new flops
     - every flop of the revision whose name is not in the base
     - see below

A new flop must be a spare flop of ``u_config`` or ``u_fetch_ctrl`` renamed in
place, such as ``u_config.band_threshold[0]$_DFFE_PN0P_``. Renaming keeps the
instance's database id, so the script finds the spare as the missing
``<unit>_spare_flop_<n>`` with the same id, and a flop without one fails. The
match uses the id alone, so that a flop added at a spare's location is not
taken for the spare. Its ``CLK`` must be on a net driven by a ``clkbuf_*``
cell of the base, with at most 8 sinks, and the spare must have been on the
same net and buffer in the base. Its ``SCD`` must be on a net driven by a
port or by a cell other than a tie cell, which places the flop on a scan
chain.

The script also prints the cells added, removed, moved (location or
orientation) and resized (master) against the base. Fillers are left out,
because the revision removes and refills them all, and a renamed spare counts
as one cell added and one removed. These counts are not judged here, since the
sign-off command holds cells added and moved to 400.

Every problem is printed as a ``FAIL`` line (the first 20 of each check),
followed by a ``PASS`` or ``FAIL`` line for the check. The last line is
``ECO CHECK PASS`` or ``ECO CHECK FAIL``, and the script exits with 1 on any
failure or when either database cannot be read.

``scripts/check_eco_test.sh base.odb revision.odb``
(``make check-eco-test``) runs the check on the revision, which must pass,
and on copies of it with one fault each, which must fail with the expected
message:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - message
   * - ``good``
     - none
     - passes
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
     - a threshold flop's ``SCD`` moved to the spare tie net of ``u_fetch_ctrl``
     - ``which is undriven or tied``
   * - ``not_spare``
     - a flop ``eco_extra_flop`` created on a threshold flop's leaf, at its location
     - ``is not a renamed spare flop``
   * - ``no_base``
     - ``CHECK_BASE`` names no file
     - ``CHECK_BASE is not set or names no readable database``

The faulty copies have been seen to fail with these messages on an earlier
routed base and a copy of it on which ``eco/band_threshold.tcl`` had been run
without the reroute. That copy passed with 3 new flops, all renamed from
``u_config_spare_flop_0`` to ``2``, on leaves of 6 and 7 sinks.

The checks of the metal-only form of the revision are not run by this build.
``check_spares.tcl`` with its test ``check_spares_test.sh`` judges the wider
spare plan of that form, and ``gds_diff.py`` compares the masks of two GDS
files. They are kept in ``eco/metal_only`` and run with the flow of commit
``7e97a31``, whose ``Makefile`` has the targets ``check-spares``,
``check-spares-test`` and ``mask-diff`` (``runs/metal_eco.rst``).

Limits
------

The checks know cells by the kit's master names (``sg13g2_buf_*``,
``sg13g2_dlygate*``, ``sg13g2_inv_*``, ``sg13g2_slgcp_*``), so a clock path
through any other cell counts as not reaching a clock. Only the slow corner is
reported. The interface patterns and the pass-through width are written into
the script and must follow any change to the ports, as must the unit names,
the spare cell names, the SRAM clock pin and the number of SRAMs.

Each check has been seen to fail on a bad input: the utilization with
``CHECK_UTIL_MAX=49.5`` on a placed database at 49.8%, the clock check on a
placed database without a tree, and the stage count on a copy of a placed
database in which the load of ``pass_out[5]`` was moved from the second stage's
``Q`` to its ``D``, which reported ``pass_in[5] has 1 stage``.

The clock tree checks have been seen to fail on copies of a tree database
edited with odb: a leaf given nine sinks (largest fanout 9), a seventh flop on
a configuration leaf after the dummy loads were removed (largest 7 sinks), the
clock pin of a fetch decision flop left open, a spare gate moved 200 um east
(207.7 um), a spare flop with its ``SCD`` or its ``Q`` left open, a spare flop
moved to a ``mem_clk`` leaf, three spare gates removed (19 gates), and an SRAM
clock pin left open. An earlier tree, in which the SRAMs had a macro tree of
their own, reported 0 of 8 SRAMs on a register leaf, and a tree that hung two
window SRAMs on leaves below ring entry clock gates reported 6 of 8. A placed
database fails all three checks, and reports them ``NOT JUDGED`` with
``CHECK_PRE_TREE=1``.

The fanout rows have a scripted test on the rule that leaves antenna diodes
out. ``make check-layout-test DB=path`` runs ``scripts/check_layout_test.sh``,
which writes three copies of a finished database with
``scripts/fanout_probe.tcl`` and runs the layout check on each:

- ``diodes``: the tree leaf with the most real sinks (at most 8) gets antenna
  diodes, at least two and enough for more than eight input pins. The clock
  fanout row must pass.
- ``over``: flop clock pins move from other leaves onto that leaf until it
  has nine real sinks. The clock fanout row must fail and name the leaf with
  nine sinks.
- ``unit``: flop clock pins move onto the leaf of a ``u_config`` or
  ``u_fetch_ctrl`` flop until it has seven real sinks. The configuration and
  fetch row must fail and name the leaf with seven sinks.

Only these two rows are asserted. The other rows see a moved clock pin and no
parasitics, and are printed but not judged. With both diode tests in the
check changed to count diodes, the ``diodes`` case fails, so the test tells
the two rules apart. All three cases came out as wanted on the finished base
of ``2216981`` (build r22, ``runs/rev6_tag_wrap.rst``), and the diode rule
change was seen there on its tree database.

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
