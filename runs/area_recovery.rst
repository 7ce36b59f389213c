Area recovery for release 1.1
=============================

Release 1.0 (commit ``b18347e``, layouts from commit ``95d4775``) met every
target but one: with 859,719 um2 of placed cells and 570,676 um2 of SRAMs in
the 2,640,310 um2 core of the locked outline, its utilization was 54.2%
against the specification's 52%. This record follows the recovery of the
standard-cell area to at most 802,285 um2 (52.0%) without changing RTL
revision 5, the band-threshold patch, the outline, the pins, the SRAM places,
the grid, the modes or the constraints. Only the flow's choices of tree,
cells and repair changed.

Cell classes are counted by ``scripts/cell_classes.tcl`` (placed cells leave
out SRAMs, taps and fill). The tree is counted by ``scripts/clock_tree.tcl``,
which walks each clock port's tree, gives its cells by master and level
(level 1 is driven by the port; clock gates are counted at their level,
dummy loads are marked), and each leaf's sinks, pin and wire load, worst sink
slew and latest sink arrival at the typical corner. On a placed database its
wires are the placement estimate with the platform's nominal layer values, on
a routed one the SPEF. ``flow/buffer_slack.tcl`` (``make buffer-slack``)
bins the repair buffers by the worst setup slack through them, timed as
``flow/report.tcl`` times a database.

Release 1.0 by class
--------------------

Read on the databases of the build at ``95d4775`` that release 1.0 signed
off (variant ``base`` for the tree stage and global route, ``final`` for
the finished base):

.. list-table::
   :header-rows: 1

   * - class
     - after the tree (``4_cts``)
     - routed (``5_route``)
     - finished (``final/6_final``)
   * - clock tree buffers
     - 2,174, 90,794 um2
     - 2,174, 90,794 um2
     - 2,175, 90,818 um2
   * - buffers from timing-driven placement
     - 5,662, 48,125 um2
     - 5,662, 48,165 um2
     - 5,662, 49,214 um2
   * - hold buffers
     - 216, 3,527 um2
     - 1,180, 19,269 um2
     - 1,330, 21,718 um2
   * - fanout buffers
     - 1,181, 8,709 um2
     - 1,181, 8,722 um2
     - 1,181, 8,745 um2
   * - other repair buffers
     - 537, 4,331 um2
     - 544, 4,474 um2
     - 599, 5,824 um2
   * - all placed cells
     - 47,329, 837,576 um2
     - 48,406, 854,265 um2
     - 48,701, 859,719 um2

The clock tree
~~~~~~~~~~~~~~

On the finished base (SPEF, typical corner) the tree held 1,953
``sg13g2_buf_16`` (88,588 um2), one ``buf_8``, 16 clock gates and 227 dummy
loads (2,479 um2), 15 levels deep on ``core_clk`` and 7 on ``mem_clk``:

.. list-table:: Release 1.0, finished base, tree cells by level (dummy loads left out)
   :header-rows: 1

   * - clock
     - level
     - cells
   * - core_clk
     - 1 to 5
     - 17 buf_16
   * - core_clk
     - 6 to 10
     - 105 buf_16, 16 clock gates
   * - core_clk
     - 11
     - 67 buf_16
   * - core_clk
     - 12
     - 144 buf_16
   * - core_clk
     - 13
     - 432 buf_16
   * - core_clk
     - 14
     - 384 buf_16
   * - core_clk
     - 15
     - 732 buf_16, 1 buf_8
   * - mem_clk
     - 1 to 6
     - 23 buf_16
   * - mem_clk
     - 7
     - 49 buf_16

Its 1,308 leaves drove 4.9 sinks on average (at most 7), with a median of
19.1 fF of pins and 14.3 fF of wire, and the sinks' slew had a median of
23.6 ps against the 150 ps limit. The worst leaf, ``clkbuf_5_23_0`` of the
``rows[3].prev_clk`` gated tree, reached 149.6 ps with 192.6 fF of wire; on
the tree-stage database the same leaf drove 52.8 fF of wire at 43.1 ps. The
builder had been given no buffer list, chose ``buf_16`` for the root, the
sinks and its characterization (``CTS-0049`` to ``CTS-0051`` in its log),
and buffered long branches every 100 um (``CTS_BUF_DISTANCE``). Core_clk
sinks arrived at 1.51 to 1.72 ns at typical on the tree-stage estimate.

Repair buffers
~~~~~~~~~~~~~~

``make buffer-slack VARIANT=final STAGE=6_final`` on the finished base of
release 1.0, slow corner, extracted wires with sign-off's 1.12 scaling:

.. list-table::
   :header-rows: 1

   * - class
     - below 0.5 ns
     - 0.5 to 1 ns
     - 1 to 2 ns
     - 2 to 4 ns
     - 4 ns and more
     - unconstrained
   * - placement
     - 175
     - 736
     - 1,985
     - 1,973
     - 793
     - 0
   * - fanout
     - 3
     - 6
     - 13
     - 26
     - 8
     - 1,125
   * - hold
     - 0
     - 1
     - 4
     - 409
     - 916
     - 0
   * - other repair
     - 1
     - 2
     - 166
     - 383
     - 39
     - 8

4,751 of the 5,662 placement buffers (39,686 um2) sit on paths with at least
1 ns of setup slack at sign-off's slow view. They were added by the
timing-driven placement and the repair after detailed placement on ideal
clocks and placement wires. Most fanout buffers drive the scan enable and
the resets, which are unconstrained in the functional mode.

Hold buffers
~~~~~~~~~~~~

The 1,330 hold buffers came from three repairs: 216 after the tree, 964 at
global route (the class count from ``4_cts`` to ``5_route``; the repair's
summary line prints 48, and the buffer column of its table restarts twice)
and 150 on the extracted routed database. At global
route 521 endpoints failed hold, at worst -0.317 ns at an SRAM data pin and
-0.059 ns on many ``u_win_align.selected_row`` flops, each padded to the
0.05 ns margin. On the finished base the worst hold slack through a hold
buffer is 0.107 ns and the median 0.400 ns at the fast corner.

Logic gates and tie cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The 25,984 logic gates (246,907 um2) and 1,068 tie cells (7,751 um2) were
not changed in 1.1, since the target was reached without them (below).

Layout check bound
------------------

``scripts/check_layout.tcl`` now bounds utilization at the specification's
52.0% (it allowed up to 55%). ``make check-layout`` on release 1.0's
finished base (``95d4775`` build, variant ``final``) fails, and on the
``3e7b29e`` base of 1.1 the same section passes::

    FAIL  utilization 54.2 %, window 45.0 to 52.0 % (cells 859719 um2, macros 570676 um2, core 2640315 um2)
    LAYOUT CHECK FAIL (1 failed)

    PASS  utilization 51.5 %, window 45.0 to 52.0 % (cells 788838 um2, macros 570676 um2, core 2640315 um2)

Attempts at the tree
--------------------

Each attempt rebuilt the tree stage (``do-cts``, 4 threads) on release 1.0's
placed database (variant ``base``, ``3_place.odb`` of the ``95d4775`` build)
with one set of tree options, followed by the flow's own repair after the tree
(``flow/cts.tcl``, hold margin 0.05 ns). All kept leaves of at most 6 sinks
within 60 um. The tree figures are at typical on the placement estimate; the
hold buffers and placed cells are counted after the repair.

.. list-table::
   :header-rows: 1

   * - attempt
     - options
     - tree cells, area, levels
     - leaf masters
     - leaf slew median, max
     - hold buffers
     - placed cells
   * - 1.0
     - no buffer list, 100 um
     - 2,196, 91,560 um2, 15
     - 1,315 buf_16
     - 23.6, 104.0 ps
     - 216
     - 837,576 um2
   * - A
     - buffer list buf_2, buf_4, buf_8; 100 um
     - 2,199, 48,876 um2, 15
     - 1,315 buf_8
     - 30.5, 113.2 ps
     - 215
     - 794,883 um2
   * - B
     - as A, 250 um
     - 1,900, 41,791 um2, 9
     - 1,315 buf_8
     - 30.7, 112.3 ps
     - 191
     - 787,370 um2
   * - C
     - root buf_16, list buf_4 and buf_8, sinks buf_4, 200 um
     - 1,960, 44,857 um2, 11
     - 781 buf_4, 256 buf_8, 278 buf_16
     - 44.9, 137.8 ps
     - 234
     - 791,164 um2
   * - D
     - root buf_8, list buf_4, sinks buf_4, 250 um
     - 1,905, 31,139 um2, 13
     - 803 buf_4, 512 buf_8
     - 46.5, 138.0 ps
     - 252
     - 777,757 um2
   * - E
     - root buf_16, tree buf_8, list buf_4 and buf_8, sinks buf_4, 250 um
     - 1,899, 46,184 um2, 9
     - 781 buf_4, 22 buf_8, 512 buf_16
     - 45.1, 137.8 ps
     - 188
     - 791,717 um2
   * - F
     - root buf_8, list buf_2 and buf_4, sinks buf_2, 250 um
     - 1,920, 26,967 um2, 13
     - 781 buf_2, 22 buf_4, 512 buf_8
     - 69.2, 245.7 ps
     - 238
     - 773,354 um2
   * - G
     - root buf_8, tree buf_8, list buf_4 and buf_8, sinks buf_4, 250 um
     - 1,898, 34,490 um2, 9
     - 781 buf_4, 534 buf_8
     - 45.4, 137.8 ps
     - 194
     - 780,109 um2

What each showed:

- Given a list, the builder uses its largest buffer everywhere (A): the list
  alone halves the tree's area but keeps its depth.
- The buffer distance sets the depth: 250 um took the tree from 15 to 9
  levels (B against A) and removed 300 buffers.
- The sinks' buffer takes the leaves (C to G), but the root buffer also
  drives the leaves of the 16 gated trees (512 leaves of
  ``u_win_align``'s lane and row clocks), which is why E kept 512 buf_16.
- With only buf_4 for the branches (D) the trunk grows back to 13 levels.
- buf_2 leaves (F) reach 245.7 ps at typical on some leaves before routing,
  over the limit: rejected.
- G has D's area within 3,400 um2 and B's depth. Its core_clk sinks arrive at
  1.26 to 1.49 ns at typical (median 1.38 ns) against 1.51 to 1.72 ns (median
  1.61 ns) for 1.0, about 0.23 ns less insertion delay, and the spread is
  226 ps against 203 ps. D's sinks arrive at 1.39 to 1.74 ns, a spread of
  351 ps. The arrivals of A, B, C, E and F were not measured.

G was taken. Its worst leaves are ``mem_clk`` leaves whose six sinks lie
far apart (95.7 fF of wire, 137.8 ps) and a core_clk leaf with 88.5 fF. A
sizing step was added after the tree (``flow/cts.tcl``): a tree buffer is
sized up while a clock pin it drives slews more than ``CTS_CLOCK_SLEW``
(0.15 ns) at the slow corner on the placement estimate. On G's tree it sized
up 17 buffers, and the worst leaf fell to 112.3 ps at typical. The 227
dummy loads (2,800 um2) were kept, since they balance the branches; a tree
without them was not built. The cluster size (6, which keeps the free room
on the configuration and fetch leaves that the band threshold revision
uses) and diameter (60 um) were not changed: the leaves' median wire was
14 fF.

Hold margin at global route
---------------------------

``HOLD_SLACK_MARGIN`` set the hold margin of the repairs after the tree and
at global route. ``runs/timing_gap.rst`` measured the global route estimate
on sign-off's wire scaling within 5 ps of sign-off's fast-corner hold slack,
and the routed database is repaired again on its extraction with 0.1 ns
(now ``ECO_HOLD_MARGIN``). Two runs took tree G through global route
(``do-cts`` and ``do-grt``, 6 threads each), with the margin at 0.02 ns (g1)
and 0.05 ns (g2):

.. list-table::
   :header-rows: 1

   * - figure
     - g1, 0.02 ns
     - g2, 0.05 ns
   * - hold buffers after the tree
     - 143
     - 196
   * - endpoints failing hold at global route, worst
     - 132, -0.252 ns
     - 144, -0.343 ns
   * - hold buffers at global route (class count)
     - 230
     - 314
   * - hold repair at global route
     - met at 0.021 ns
     - stopped at 0.030 ns (``RSZ-0064``)
   * - setup repair at global route, flow's estimate
     - +0.002 ns
     - 0.000 ns
   * - overflow
     - 0
     - 0
   * - placed cells at global route
     - 782,121 um2
     - 783,507 um2

With the shallower tree, global route needed about a quarter of 1.0's hold
buffers at either margin, so the margin decides only about 1,400 um2 here.
The 0.02 ns margin was kept, since it follows from the measured gap. The
timing report of g1's global-route database (``make report
STAGE=5_1_grt VARIANT=g1``, placement estimate) gives core_clk setup
-0.056 ns at one endpoint, ``u_fetch_ctrl.tags[16].match_loaded``, through
the same ``sg13g2_nor4_2`` (``_61552_``) as release 1.0's worst path: it
drives 74 fF at 1.02 ns slew (0.98 ns of delay) to ``place14898``. The
launch clock arrives 0.21 ns later than the capture clock on that path.

Layout from an empty build at ``9b2efca``
-----------------------------------------

``make signoff`` in a fresh clone of commit ``9b2efca``, with ``build/``
linked to an empty folder, ``THREADS=8``. It reached the base's GDS in
1 h 50 min (synthesis 1 min, floorplan 0.5 min, placement 6.3 min, tree
2.5 min, global route 6.7 min, detailed route with its antenna pass 46 min,
routed-database stage 42 min, fill and GDS 5.5 min). Its tree stage and
global route reproduced g1's figures exactly (779,601 and 782,121 um2).

.. list-table:: Base at ``9b2efca``, finished (``final/6_final``)
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - clock tree buffers
     - 1,889
     - 34,481
   * - buffers from timing-driven placement
     - 5,663
     - 49,041
   * - hold buffers
     - 401
     - 6,548
   * - fanout buffers
     - 1,181
     - 8,778
   * - other repair buffers
     - 631
     - 6,391
   * - antenna diodes
     - 220
     - 1,198
   * - all placed cells
     - 47,520
     - 788,221

That is 51.5% with the SRAMs. On the routed database the routed-database
stage moved 9 register sinks that the builder had hung straight on branch
buffers onto free leaves, gave 8 groups of far gated registers a clock
buffer each, resized 81 drivers over the slew or capacitance limits in four
rounds, buffered 49 nets, repaired setup from -1.111 ns (a
``u_win_align.selected_row`` flop whose clock had moved) to +0.122 ns by
sizing, and hold from -0.228 ns at 209 endpoints with 171 buffers, on its own
extraction. Two root nets of gated trees (``clknet_0`` of lanes 2 and 3) were
left over its 190 ps clock limit at the slow corner, since their drivers
were already buf_16.

``scripts/clock_tree.tcl`` on the finished base, SPEF at typical: 1,924
tree cells, 35,096 um2, 10 levels, sink slew median 45.2 ps, but one leaf at
180.5 ps. The stage had moved ``u_fetch_ctrl.tags[9].tag_valid`` onto
``clkbuf_leaf_83_core_clk_regs``, a buf_4 leaf 219.2 um away, and sized
drivers on the extraction read before the move, so the leaf's new 133 fF of
wire was first seen after the reroute. With release 1.0's buf_16 leaves the
same move had given 105 ps. The base's sign-off and the revision's layout
had started; both were stopped, since sign-off's clock slew limit would
fail.

Two changes followed (``7713eee``):

- The routed-database stage sizes a leaf that takes a moved sink up to
  buf_8 when it is smaller.
- ``make check-tree`` runs ``scripts/clock_tree.tcl`` with
  ``TREE_SLEW_LIMIT=150`` on a finished database, and ``make base-signoff``
  and ``make eco-signoff`` run it before the sign-off command. On the
  ``9b2efca`` base it ends ``CLOCK TREE FAIL`` (180.5 ps on
  ``clkbuf_leaf_83_core_clk_regs``, 1 leaf over); on release 1.0's base and
  revision it ends ``CLOCK TREE PASS`` at 149.6 ps, 0.9 ps above sign-off's
  own figure for the same database (148.7 ps).

The stages up to the routed base do not read either file, so the checkout
was brought to ``7713eee`` and ``make signoff`` run again in it: it found
the base's routed database up to date and redid the routed-database stage
and everything after it.

Routed-database stage at ``7713eee``
------------------------------------

The stage moved the same 9 sinks and sized 8 receiving leaves up to buf_8
(one leaf took two sinks). It took 35 min with its three antenna rounds
and 41 min with fill and GDS.
``make check-tree`` passed: worst clock pin 130.8 ps at typical on
``clkbuf_5_20__f`` of ``rows[1].prev_clk``, a gated leaf. Placed cells came
to 788,413 um2 (51.5% with the SRAMs), the tree to 1,919 cells, 35,141 um2
and 10 levels.

The flow's report on the finished base (``make report STAGE=6_final
VARIANT=final``, sign-off's corner scaling of the extraction) gave core_clk
setup +0.019 ns and mem_clk +1.292 ns at the slow corner, but hold -0.07 ns
at the fast corner on ``u_win_align.rows[3].prev_row[73]/SCD``, the scan
input of a register that the stage had put behind a new clock buffer
(``eco_clock_4``). The stage repairs hold once, before its reroute, on the
extraction of the routed base, where the new clock buffers' nets have no
wires yet; the capture clock of that register came out later once they
were routed. The sign-off and the revision's layout, started on this base,
were stopped.

The routed-database stage now runs in two rounds (``3e7b29e``): the first,
unchanged, into variant ``final_first``, and a second into ``final`` that
reads the first one's extraction and repairs setup by sizing and hold with
the 0.1 ns margin, as the band threshold revision's second round does
(``ECO_REPAIR = timing``: cells that did not change are locked, the clock
and slew repairs are skipped). Since the first round's inputs did not
change, its results were kept under the new variant name and the checkout
brought to ``3e7b29e``, where ``make signoff`` ran the second round and
everything after it.

The worst setup path of that base runs from ``u_band_sizer.b_column[2]`` to
``u_fetch_ctrl.tags[16].match_loaded`` through ``_61552_``
(``sg13g2_nor4_2``), which drives 84 fF at 1.15 ns of slew (1.011 ns of
delay) to ``place14898`` (0.489 ns) beside the register: 1.5 ns of the
path's 6.8 ns of data delay in two stages. Its launch clock arrives
0.160 ns after its capture clock. It is the path that release 1.0's
review named; neither the tree nor the repair changed it, and no edit was
made to it.

Base at ``3e7b29e``
-------------------

The second round found 27 endpoints short of its 0.1 ns hold margin on the
first round's extraction, added 26 hold buffers, rerouted 99 nets with no
violations and needed no antenna round; with fill and GDS it took 20 min.
``make check-tree`` passed at 131.1 ps. Then the base's recorded sign-off
(``-j 8``) and the revision's layout (6 threads) started side by side.

.. image:: images/area_recovery.png
   :alt: Base of release 1.1, cells by kind: flops blue, logic green, clock buffers red, SRAMs grey

.. list-table:: Finished base, release 1.0 (``95d4775``) and 1.1 (``3e7b29e``)
   :header-rows: 1

   * - class
     - 1.0 cells
     - 1.0 area (um2)
     - 1.1 cells
     - 1.1 area (um2)
   * - logic gates
     - 25,984
     - 246,907
     - 25,984
     - 246,858
   * - inverters
     - 4,065
     - 22,587
     - 4,065
     - 22,589
   * - scan flops
     - 6,344
     - 402,907
     - 6,344
     - 402,909
   * - clock gates
     - 16
     - 494
     - 16
     - 494
   * - spare cells
     - 58
     - 1,183
     - 58
     - 1,183
   * - buffers from timing-driven placement
     - 5,662
     - 49,214
     - 5,663
     - 49,041
   * - fanout buffers
     - 1,181
     - 8,745
     - 1,181
     - 8,778
   * - other repair and port buffers
     - 623
     - 6,332
     - 631
     - 6,391
   * - hold buffers
     - 1,330
     - 21,718
     - 427
     - 6,973
   * - clock tree buffers
     - 2,175
     - 90,818
     - 1,889
     - 34,553
   * - tie cells
     - 1,068
     - 7,751
     - 1,068
     - 7,751
   * - antenna diodes
     - 195
     - 1,061
     - 242
     - 1,317
   * - all placed cells
     - 48,701
     - 859,719
     - 47,568
     - 788,838
   * - utilization with the SRAMs
     -
     - 54.2%
     -
     - 51.5%

The clock tree gave 56,265 um2 and the hold buffers 14,745 um2; the other
classes moved by less than 300 um2 each. ``make check-layout`` on the
finished base: ``PASS utilization 51.5 %, window 45.0 to 52.0 %``.

.. list-table:: Tree of the finished base, SPEF, typical corner
   :header-rows: 1

   * - clock
     - levels
     - cells (dummy loads and antenna diodes left out)
   * - core_clk
     - 1 to 5
     - 23 buf_8, 4 buf_16, 3 buf_4, 16 clock gates
   * - core_clk
     - 6
     - 112 buf_8, 4 buf_16
   * - core_clk
     - 7
     - 165 buf_8, 3 buf_16
   * - core_clk
     - 8
     - 415 buf_8, 1 buf_16
   * - core_clk
     - 9
     - 724 buf_4, 142 buf_8
   * - core_clk
     - 10
     - 2 buf_8
   * - mem_clk
     - 1 to 3
     - 10 buf_8, 1 buf_16
   * - mem_clk
     - 4
     - 46 buf_4, 3 buf_8

Its 1,311 leaves (770 buf_4, 541 buf_8) drive 4.9 sinks on average, with a
median of 19.1 fF of pins and 14.7 fF of wire; the sink slew has a median of
45.1 ps and a maximum of 131.1 ps. Core_clk sinks arrive at 0.82 to 1.34 ns
at typical on the extraction (release 1.0: 1.18 to 1.45 ns).

Repair buffers on the finished base (``make buffer-slack``), by the worst
setup slack through them at the slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - below 0.5 ns
     - 0.5 to 1 ns
     - 1 to 2 ns
     - 2 to 4 ns
     - 4 ns and more
     - unconstrained
   * - placement
     - 155
     - 639
     - 1,949
     - 2,028
     - 892
     - 0
   * - fanout
     - 3
     - 6
     - 12
     - 16
     - 19
     - 1,125
   * - hold
     - 0
     - 2
     - 0
     - 205
     - 220
     - 0
   * - other repair
     - 2
     - 2
     - 162
     - 400
     - 39
     - 7

4,869 placement buffers (40,617 um2) still sit on paths with 1 ns or more of
setup slack. They were left in place: the target is met without them, and
removing them would need a buffer removal on the routed database and a
reroute of their nets, which this release did not try.

Timing of the finished base by the flow's report (``make report
STAGE=6_final VARIANT=final``, extraction with sign-off's corner scaling):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, sign-off
     - 1.1, flow report
   * - core_clk setup, slow
     - +0.116 ns
     - +0.019 ns
   * - mem_clk setup, slow
     - +1.296 ns (flow report)
     - +1.292 ns
   * - hold, fast
     - +0.018 ns
     - +0.10 ns (report rounds to 10 ps)
   * - fetch loop to registers
     - +0.242 ns
     - +0.254 ns
   * - fetch loop to the window SRAM addresses
     - +1.541 ns
     - +2.014 ns
   * - worst clock pin slew, typical (``scripts/clock_tree.tcl``)
     - 149.6 ps (sign-off: 148.7 ps)
     - 131.1 ps

Setup margin fell from 0.116 to 0.019 ns on the path named above: the
shallower tree moved the launch and capture arrivals of that pair of
registers apart by 0.160 ns, and the path's two slow stages were not
changed. Hold and clock slew gained margin.

Sign-off of the ``3e7b29e`` base
--------------------------------

The base's recorded sign-off started at 03:58 (``-j 8``). Its timing
sessions were read from its run folder once they had ended, before the
verdict: setup +0.0194 ns (slow, ``tags[16].match_loaded``), hold
+0.0962 ns (fast, ``u_fetch_ctrl.fetch_req_valid``), worst register clock
slew 130.3 ps at typical, equal to the flow's figures. Its capacitance report
at the slow corner, in both modes, has one pin over:

::

    u_win_align.selected_row[72]$_DFF_P_/Q  300.000000  332.557648  -32.557644 (VIOLATED)

That flop stands in the pass-through corridor, south of the previous-frame
SRAM row, and drives two gates 223 um north in the window channel. Its net
had 115 fF of wire on the routed base and 290 fF after the first round's
reroute, which touched 1,625 nets, including this one; the first round had
sized drivers before it, and the second round sized none. Release 1.0's
worst pin was 293.3 fF.

Its fanout report lists three gated tree roots: ``clkbuf_0`` of
``u_win_align.lanes[1]``, ``[2]`` and ``[3]`` drive 16, 32 and 32 buf_8
leaves. With a buffer every 250 um the builder laid the five levels of those
lane trees' H-trees (segments of 18 to 108 um) without a buffer at any
branch point, so the root drives every leaf. Release 1.0, at 100 um, had
buffers at levels 1, 3 and 5 of the same trees. (The report also counts
antenna diodes as fanout, which sign-off's own check does not.)

Both are over sign-off's limits, so the run cannot end in a pass; it was
left running for the other checks' results, and the revision's layout on
this base was stopped. ``scripts/clock_tree.tcl`` now also counts each tree
cell's fanout without antenna diodes, and ``make check-tree`` fails over 8:
it fails on the ``3e7b29e`` base (3 cells over) and passes on release 1.0's
(largest fanout 8).

Fixes at ``d5d7576``
--------------------

Three tree builds on release 1.0's placement (as the attempts above, hold
margin 0.02 ns, 3 threads each) looked for a buffer distance that keeps
every tree cell within 8:

.. list-table::
   :header-rows: 1

   * - attempt
     - options beyond G's
     - tree cells, area, levels
     - largest fanout
     - core_clk arrivals at typical (min, median, max)
     - placed cells
   * - g1
     - 250 um
     - 1,898, 34,809 um2, 9
     - 32
     - 1.222, 1.371, 1.461 ns
     - 779,601 um2
   * - t1
     - 250 um, branch-point buffers from 100 um
     - 2,191, 41,557 um2, 15
     - 7
     - 1.518, 1.672, 1.785 ns
     - 786,662 um2
   * - t2
     - 150 um
     - 2,220, 42,219 um2, 14
     - 8
     - 1.381, 1.500, 1.572 ns
     - 787,279 um2
   * - t3
     - 250 um, branch-point buffers from 50 um
     - 2,356, 45,449 um2, 15
     - 7
     - 1.518, 1.708, 1.797 ns
     - 790,541 um2

t2 was taken: every tree cell within the limit, the smallest spread of
arrivals (191 ps) and the least insertion delay of the three, for 7,400 um2
more tree than g1. With the same growth after the tree as on the ``3e7b29e``
base (+9,237 um2), t2's base would end near 796,500 um2, 51.8%.

The base's second routed-database round now also sizes up the drivers of
pins over the slew and capacitance limits (0.27 pF, as in the first round)
on the first round's extraction (``ECO_RESIZE = 1``). Run on the ``3e7b29e``
base's first round (variant ``final_fix``), it resized 32 drivers in three
passes, among them ``selected_row[72]`` to ``sg13g2_sdfrbpq_2``, added 20
hold buffers, rerouted 143 nets with no violations and needed three antenna
rounds; that net came out at 257 fF of wire on its new extraction. The
variant was stopped before fill and GDS.

The ``3e7b29e`` base's sign-off was stopped at 05:06, to free the cores for
CI, before its verdict. By then the kit's main DRC decks (front, back and
wells) and three of the six extra decks had ended with no items; three extra
decks and LVS had not ended.

Layout from an empty build at ``d5d7576``
-----------------------------------------

``make signoff`` in a fresh clone of ``d5d7576`` with an empty ``build/``,
started at 04:27. Its tree stage reproduced t2 exactly (787,279 um2). At
global route: 789,868 um2 of placed cells, 2,198 clock tree buffers
(41,584 um2), 252 hold buffers; 128 endpoints short of hold, repaired to
+0.020 ns with 94 buffers; setup repaired to 0.000 ns on the flow's
estimate; no overflow (25.5% of the routing resources used).

Its detailed route ended at 05:20 with no violations. The first
routed-database round moved 8 register sinks onto leaves and sized their 8
leaves up to buf_8, gave 6 groups of far gated registers a clock buffer,
resized 86 drivers in three passes and buffered 51 nets. It found no nearer
free leaf for ``u_fetch_ctrl.tags[9].tag_valid`` (195.7 um from its branch
buffer; the fetch controller's leaves are kept for the revision), and
reported ``clknet_7_65_0_core_clk_regs`` over its 190 ps clock limit at the
slow corner with a buf_16 driver. It times that net on the extraction read
before it moved ``selected_row[228]`` off it, so the figure may still hold
that sink's old wire; this was not checked. It rerouted 1,356 nets with no violations
and ran three antenna rounds, then rerouted one open net.

The second round (06:16 to 06:55 with fill and GDS) resized 39 drivers on the
first round's extraction, added 3 hold buffers for 10 endpoints short of the
0.1 ns margin, rerouted 114 nets with no violations and ran three antenna
rounds. ``make check-tree`` passed: worst clock pin 139.4 ps at typical,
largest tree fanout 8. The base's recorded sign-off and the revision's layout
started at 06:55.

.. list-table:: Base at ``d5d7576``, finished (``final/6_final``)
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - clock tree buffers
     - 2,204
     - 41,864
   * - buffers from timing-driven placement
     - 5,661
     - 49,473
   * - hold buffers
     - 360
     - 5,879
   * - fanout, other repair and port buffers
     - 1,797
     - 15,266
   * - antenna diodes
     - 304
     - 1,655
   * - all placed cells
     - 47,861
     - 796,028

That is 51.8% with the SRAMs, 6,257 um2 under the 52.0% bound. The tree
holds 2,237 cells and 42,559 um2 in 14 levels (774 buf_4, 1,204 buf_8,
5 buf_16, 16 clock gates, 227 dummy loads and 11 antenna diodes); its 1,310
leaves drive 4.9 sinks on average with a median slew of 45.3 ps, and
core_clk sinks arrive at 1.06 to 1.53 ns at typical on the extraction.

.. image:: images/area_recovery_d5d7576.png
   :alt: Base of release 1.1 at d5d7576, cells by kind: flops blue, logic green, clock buffers red, SRAMs grey

The sign-off's timing sessions, read from its run folder after they ended:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 base, sign-off
     - ``d5d7576`` base, sign-off sessions
   * - core_clk setup, slow
     - +0.116 ns
     - +0.185 ns (``tags[28].match_loaded``)
   * - hold, fast
     - +0.018 ns
     - +0.090 ns (``u_vec_row1`` ``A_DIN[26]``)
   * - worst register clock slew, typical
     - 148.7 ps
     - 138.5 ps
   * - capacitance, slow
     - 293.3 fF of 300
     - 265.8 fF of 300
   * - slew, slow
     - 0 pins over
     - 2 pins over: ``_52140_/Y`` 2.785 ns and ``selected_row[137]/D`` 2.788 ns against 2.507 ns
   * - mem_clk setup (flow report)
     - +1.296 ns
     - +1.307 ns
   * - fetch loop (flow report), to registers and to the window SRAM addresses
     - +0.242, +1.541 ns
     - +0.353, +2.236 ns

``_52140_`` is an ``sg13g2_nand3_1`` in the corridor at (281, 117) um that
drives ``u_win_align.selected_row[137]`` at (577, 287) um across the
previous-frame SRAM row. Its net had 138.6 fF of wire on the routed base,
below the first round's slew limit, and 180.9 fF after the first round's
reroute; the second round could not size it, since the kit has no larger
``nand3``, and the second round did not buffer. The run therefore cannot end
in a pass. The base's sign-off was left running for its other checks; the
revision's layout was stopped in its edit round (72 nets rerouted).

The second round now also buffers the nets whose drivers have no larger size,
as the first round does. It was run again on this base's first round as
variant ``final_fix`` with that change.
The ``final_fix`` variant's database was lost with its machine before it was
checked.

Layout from an empty build at ``8fd7742``
-----------------------------------------

``make signoff`` in a fresh clone of ``8fd7742`` (the second round buffers
nets whose drivers have no larger size, ``b2a825c``) with an empty
``build/``, ``THREADS=8``, started at 11:40 UTC. Wall times from its
timestamped log: synthesis to global route 15 min (global route ended
11:55), detailed route 30 min (ended 12:26), first routed-database round to
12:56 plus its reroute and antenna rounds, second round with fill and GDS
ended 13:45: 2 h 05 min to the base's GDS. The revision's layout
(``eco_edit`` then ``eco``) ran from 13:47 to 14:39 beside the base's
recorded sign-off, which started at 13:45.

Second round: 31, 5, 2 and 1 drivers resized in four passes and 31 nets
buffered for slew or capacitance on the first round's extraction.

Figures read on this run's databases before the sign-off verdicts:

.. list-table::
   :header-rows: 1

   * - quantity
     - base (``final``)
     - revision (``eco``)
   * - placed cells, fill left out (flow's final report classes)
     - 796,661 um2
     - 796,781 um2
   * - utilization, cells and SRAMs over the 2,640,310 um2 core
     - 51.79%
     - 51.80%
   * - clock tree (``make check-tree``, typical)
     - worst sink slew 128.0 ps (limit 150), largest tree fanout 8
     - not run
   * - setup, worst, sign-off timing session, func mode
     - +0.1845 ns slow, +1.7898 typical, +2.5237 fast
     - sign-off not ended
   * - hold, worst, sign-off timing session, func mode
     - +0.1540 slow, +0.1401 typical, +0.1005 ns fast
     - sign-off not ended
   * - slew and capacitance, every corner and mode
     - no pin reported over its limit
     - sign-off not ended
   * - fanout over 8, antenna diodes left out (own count on ``6_final.odb``)
     - only the two spare tie cells (53 each), as in release 1.0
     - not run

The setup and hold figures are the worst slack lines of the base's sign-off
timing reports (``timing/func/*/setup.rpt``, ``hold.rpt``) in its running
``--record`` session; the sign-off verdict, DRC, LVS, IR drop and the
project's checks (scan flush, layout, pins, four-state) had not ended when
this record was written, nor had the revision's sign-off. OpenSTA's fanout
report counts antenna diodes and lists 19 buffers over 8 (worst
``eco_slew_2421951/X`` with 17 pins); sign-off leaves antenna diodes aside,
and the own count above does the same. Whether sign-off agrees is open
until its verdict.

Both recorded sign-offs fail: the ``legal`` check (``check_placement``)
found, on the base at 13:48 and on the revision at 14:46, that
``u_win_align.next_capture[65]$_DFF_P_``, sized up to ``sg13g2_sdfrbpq_2``
by a routed-database round, overlaps ``fanout20779`` (``sg13g2_buf_1``) by
one site at (910.08 to 910.56, 646.38) um, and the kit's DRC decks mark the
same place on both revisions (front: ``Act.b`` and ``Cnt.b``; back:
``M1.b``; every other deck that had ended held no item). The flop's
placement status is ``FIRM`` on the routed database, and the round's
``detailed_placement`` left the overlap in place. Read from the log and the
database, not yet fixed: the next step is for the routed-database rounds to
legalize a resized cell whatever its placement status (set it ``PLACED``
before ``detailed_placement`` and restore the status after), with
``check_placement`` run in the round so that it fails there, then the same
``make signoff`` from an empty ``build/``.

The routed-database rounds now set each cell that the round resized and that
is ``FIRM`` to ``PLACED`` for ``detailed_placement`` and restore its status
after it (``flow/eco.tcl``). Checked so far only on this base's finished
database: with the flop set ``PLACED``, ``detailed_placement`` moved
``fanout20779`` one row (3.8 um) and ``check_placement`` came out clean. The
change has not been run through a layout.

Layout from an empty build at ``b9bcdbd``
-----------------------------------------

Two changes since ``8fd7742``: the routed-database rounds legalize each
cell that the round resized whatever its placement status (``8bc4801``),
and they run ``check_placement`` after legalization, so that an overlap
stops the round (``b9bcdbd``). ``make signoff`` ran in a fresh clone of
``b9bcdbd`` with an empty ``build/``, ``THREADS=8``, from 18:10 UTC, on a
machine of the same kind with the same tool versions that ran this flow
about twice as fast as the one of the ``8fd7742`` run. Wall times from its
timestamped log:

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - wall time
   * - synthesis, floorplan, placement, tree, global route
     - 18:10:30
     - 18:17:58
     - 7.5 min
   * - detailed route with its antenna pass
     - 18:17:59
     - 18:32:15
     - 14 min
   * - first routed-database round (``final_first``), reroute, antenna rounds, open-net round
     - 18:32:21
     - 18:53:33
     - 21 min
   * - second round (``final``), fill, GDS
     - 18:53:33
     - 19:15:23
     - 22 min
   * - base from an empty ``build/`` to GDS
     - 18:10:30
     - 19:15:23
     - 65 min
   * - revision's layout (``eco_edit``, ``eco``) and ``make check-tree``, beside the base's sign-off
     - 19:15:39
     - 19:46:22
     - 31 min

The rounds did what the ``8fd7742`` run's did, with the same counts: the
first round moved 8 far register sinks onto leaves, resized 51, 29 and 6
drivers and buffered 51 nets, and rerouted 1,356 nets; the second resized
31, 5, 2 and 1 drivers, buffered 31 nets, and legalized one resized
``FIRM`` cell (the ``8fd7742`` run's overlapping capture flop);
``check_placement`` passed in every round. Each round's detailed route
ended with 0 violations.

Classes (``scripts/cell_classes.tcl`` on each ``6_final.odb``, fill, taps
and SRAMs left out):

.. list-table::
   :header-rows: 1

   * - class
     - base cells
     - base um2
     - revision cells
     - revision um2
   * - logic
     - 25,984
     - 246,951
     - 25,985
     - 246,958
   * - inverters
     - 4,065
     - 22,587
     - 4,065
     - 22,587
   * - flops
     - 6,344
     - 402,926
     - 6,347
     - 403,116
   * - clock gates
     - 16
     - 494
     - 16
     - 494
   * - spares
     - 58
     - 1,183
     - 55
     - 998
   * - timing-driven placement buffers
     - 5,661
     - 49,473
     - 5,661
     - 49,473
   * - fanout buffers
     - 1,180
     - 8,776
     - 1,180
     - 8,776
   * - repair buffers
     - 624
     - 6,844
     - 624
     - 6,844
   * - other buffers
     - 24
     - 377
     - 28
     - 463
   * - hold buffers
     - 361
     - 5,895
     - 363
     - 5,928
   * - clock buffers and dummy loads
     - 2,204
     - 41,864
     - 2,204
     - 41,864
   * - tie cells
     - 1,068
     - 7,751
     - 1,068
     - 7,751
   * - antenna diodes
     - 283
     - 1,540
     - 284
     - 1,546
   * - all placed cells
     - 47,872
     - 796,661
     - 47,880
     - 796,797
   * - utilization with the 570,676 um2 of SRAMs over the 2,640,310 um2 core
     -
     - 51.79%
     -
     - 51.79%

Release 1.0's base held 859,719 um2 (54.2%); the target allows 802,285 um2.

The tree (``make check-tree`` on the base, typical corner, wires from the
SPEF) holds 2,237 cells and 42,559 um2 in 14 levels at most: by master
774 buf_4, 1,204 buf_8, 5 buf_16, 16 slgcp_1 clock gates, 227 dummy loads
(9 buf_4, 32 buf_8, 104 inv_1, 55 inv_2, 27 inv_4) and 11 antenna diodes.
By level, core_clk runs buf_8 from level 1 to 13 (2, 2, 4, 5, 3, 9, 20, 33,
57, 149, 311, 451, 128 cells, with 3 buf_4 and 4 buf_16 among them and the
16 clock gates at levels 5 to 9) and ends in 724 buf_4 and 8 buf_8 leaves at
level 14; mem_clk runs buf_8 over five levels to 46 buf_4 leaves at level 6.
Its 1,310 leaves drive 4.9 sinks on average (at most 7), 16.7 fF of pins and
19.6 fF of wire on average; leaf slew median 45.3 ps, worst 127.8 ps
(limit 150); no tree cell drives more than 8. core_clk sinks arrive at
1,064.9 to 1,529.1 ps at typical. The revision's tree gives the same
figures (``make check-tree`` on ``eco``).

Timing from the sign-off runs' reports (``timing/<mode>/<corner>/``,
worst slack of each report, read while the runs went on):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 base
     - base (``final``)
     - revision (``eco``)
   * - core_clk setup, func, slow
     - +0.116 ns
     - +0.1847 ns (``u_band_sizer.b_column[1]`` to ``u_fetch_ctrl.tags[28].match_loaded``)
     - +0.1844 ns
   * - setup, func, typical and fast
     -
     - +1.7898, +2.5237 ns
     - +1.7895, +2.5237 ns
   * - setup, shift, slow
     -
     - +1.1320 ns
     - +1.1287 ns
   * - hold, func, slow, typical, fast
     - +0.018 ns at fast
     - +0.1573, +0.1418, +0.0991 ns (fast: ``tags[11].tag_key[10]`` to ``tags[15].tag_key[15]``)
     - +0.1585, +0.1426, +0.1006 ns
   * - hold, shift, fast
     -
     - +0.0991 ns
     - +0.1006 ns
   * - slew and capacitance, every corner and mode
     - 0 pins over
     - 0 pins over
     - 0 pins over
   * - clock slew at typical (``make check-tree``)
     - 148.7 ps
     - 127.8 ps
     - 127.8 ps
   * - mem_clk setup, slow (``make report``)
     - +1.296 ns
     - +1.306 ns
     - +1.306 ns
   * - fetch loop at slow (``make report``), to registers and to the window SRAM addresses
     - +0.242, +1.541 ns
     - +0.338, +2.198 ns
     - +0.222, +1.354 ns

Every margin of 1.0 is kept or widened: setup by 0.069 ns, hold at fast by
0.081 ns, clock slew by 20.9 ps. The fetch loop to the window SRAM
addresses is the only figure that fell on the revision against its base
(+2.198 to +1.354 ns, its start now ``u_config.band_threshold[1]``); it stays
positive, and the revision of 1.0 had +0.661 ns there.

.. image:: images/area_recovery_b9bcdbd.png
   :alt: Base of release 1.1 at b9bcdbd, cells by kind: flops blue, logic green, clock buffers red, SRAMs grey

``make legal-probe`` (``scripts/legal_probe.tcl``) on this base's
``6_final.odb``: ``check_placement`` passed on the database as built; with
``hold21679`` moved onto ``u_win_align.next_capture[65]`` it reported the
overlap and raised ``DPL-0033``, which stops a round's script.

Sign-off verdicts. The base's recorded sign-off (``signoff run
signoff/anguilla_occ.toml -j 8 --record``, from 19:15:39) ended at 21:11:27
with **SIGNOFF PASS**: 29 checks passed, and ``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record`` were not applicable (``record`` wrote
14 figures to ``runs/signoff.csv``, committed unchanged). Its DRC took
6,947 s, with the kit's extra rules, 0 markers in every deck. Its figures:
cells 796,661 um2, utilization 51.79%, setup +0.1847 ns, hold +0.0991 ns,
clock slew 127.2 ps, IR drop 0.19% (2.25 mV), 0 router violations. The
project's checks that ``make base-signoff`` runs next passed on the same
database from 21:11 to 21:13: ``SCAN FLUSH PASS`` (8 core_clk chains and
the mem_clk chain, flush 4 of 4 each), ``LAYOUT CHECK PASS`` (utilization
51.8% in the window of 45.0 to 52.0%, 144 of 144 pass-through bits with
two mem_clk stages, clock fanout at most 8, 0 of 179 configuration and
fetch leaves over 6 sinks), ``check_pins: passed`` (540 of 540) and
``XCHECK PASS``.

Power on the workload, from the sign-off's ``power`` check
(``report.json``): run ``test=workload``, mode func, corner
``typ_1p20V_25C``, activity from a run without cell delays, so glitch power
is left out:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 base
     - 1.1 base (``b9bcdbd``)
   * - total
     - 68.3 mW
     - 50.6 mW
   * - clock network
     - 33.6 mW (49%)
     - 16.1 mW (32%)
   * - sequential, combinational, SRAMs
     - not copied here
     - 26.9, 4.1, 3.5 mW

The revision's recorded sign-off (``signoff run
signoff/anguilla_occ_eco.toml -j 6 --record``, from 19:46:23) ended at
21:43:12 with **SIGNOFF PASS**: 30 checks passed, and ``rebuilt``,
``levels``, ``faults`` and ``record`` were not applicable (15 figures
written to ``runs/signoff.csv``, committed unchanged). DRC 7,008 s, 0
markers in every deck; cells 796,797 um2, utilization 51.79%, setup
+0.1844 ns, hold +0.1006 ns, clock slew 127.2 ps, IR drop 0.19%. Its
``frozen`` check found 0 changes to ports, pins, outline and clock tree
(with the 6 allowed spare renames) and counts 10 cells added, 3 removed,
2 resized, 11 moved and 102 nets rerouted: ``eco_cells_touched`` is 21
against the limit of 400 (1.0's revision: 26). Workload power 49.3 mW on
``test=eco_workload`` at typical, clock network 15.9 mW (1.0's revision:
66.9 mW). The project's checks that ``make eco-signoff`` runs next passed
on the same database from 21:43 to 21:44: ``LAYOUT CHECK PARTIAL (spare
cells not judged)``, every judged item passing (utilization 51.8% in the
window of 45.0 to 52.0%, 144 of 144 pass-through bits, clock fanout at most
8, 0 of 181 configuration and fetch leaves over 6 sinks); the spare-cell
item is left out on the revision by ``CHECK_SPARES=0``, since the revision
uses spares; ``check_pins: passed``; ``ECO CHECK PASS`` (8 SRAMs and the
supply shapes unchanged, 288 pass-through flops unchanged, 3 new flops on 3
renamed spares; cells added 11, removed 3, moved 11, resized 2, where a
renamed spare counts as one added and one removed); ``SCAN FLUSH PASS``
(8 chains of 758 or 759 flops and 290 mem_clk flops, the same lengths as
the base's);
``XCHECK PASS`` on the patched RTL. ``scripts/check_eco.tcl`` counts one
cell added more than the sign-off command (11 against 10); that one was not
traced.

``make signoff`` then wrote both revisions' views and ended with exit 0 at
21:47:57: 3 h 37 min from an empty ``build/`` to both recorded sign-offs,
the project's checks and the views. The base's recorded sign-off took
1 h 56 min, the revision's 1 h 57 min, each set by one deck of the kit's
extra DRC rules on one core.

Release runs, in the same clone with the ``runs/signoff.csv`` that the
recorded runs had written: ``make release-base`` (``--release -j 8``, from
21:11:48) ended at 21:22:35 with **SIGNOFF PASS**, 30 checks passed,
``record`` among them (a release run leaves out the extra DRC rules for
over 10,000 cells).
``make release-eco`` (``--release -j 6``, from 21:46:12) ended at 22:00:22
with **SIGNOFF PASS**, 31 checks passed, ``record`` among them. Both
revisions of release 1.1 are therefore signed off at ``b9bcdbd``'s layouts,
with the 52.0% utilization target met on both.

``make density DENSITY_OF=anguilla_occ`` (the kit's density rules, apart
from sign-off as in ``runs/density_probe.rst``) on this base's GDS, 854 s:
13 of 16 items fail, the same density rules as on release 1.0 (``AFil.g``;
``M1.j`` to ``M5.j``, ``TM1.c`` and ``TM2.c``; ``M1Fil.h`` to ``M5Fil.h``), for want of
fill. The revision's GDS was not run.
