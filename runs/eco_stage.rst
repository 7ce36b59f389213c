ECO stage on the routed database
================================

The timing ECO of Anguilla-OCC resizes cells on the routed database of the
base variant (48,562 instances, eight SRAM macros) and routes the changed
nets again. Until now the stage stopped in the detailed router. These runs
were made on a copy of the third routed pass with 4 threads.

Running the stage
-----------------

The stage has two sessions. ``flow/eco_extract.tcl`` reads ``5_route.odb``
of the source variant (``ECO_FROM``, default ``base``), extracts it and
writes ``5_eco_before.spef``. ``flow/eco.tcl`` then reads the same database
and that SPEF, repairs setup by sizing, reroutes the collected nets and
writes ``5_route.odb`` and ``5_route.sdc`` into its own variant, where the
stock ``do-finish`` and ``do-gds`` targets take them. You run both with a
``FLOW_VARIANT`` other than the source, for example ``eco``. The script stops
if the two names are equal.

The nets that are rerouted are collected in three groups:

.. list-table::
   :header-rows: 1

   * - group
     - nets
   * - touched
     - every net on an instance whose master, place, orientation or pin
       connections changed, before and after the edit
   * - listed
     - the names in ``ECO_NETS``, for nets that you want rerouted by hand
   * - misread
     - nets whose wires the router would read as diagonal pieces

Pin connections are compared because ``repair_timing`` swaps pins
(142 instances in the run below), which moves a net to another pin without
moving the cell. For a functional ECO, the spare cells are rewired in a Tcl
file named by ``ECO_EDITS``, which is sourced after the incremental global
route is started. The stage fails if the detailed router stops or leaves any
violation (``detailed_route_num_drvs``).

Cause of the stop
-----------------

With no change to the database, the old stage stopped at the start of the
first detailed routing iteration, 297 s into ``detailed_route``::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(17.76, 540) end=(18.72, 665.41), layer Metal3 on net net9191
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(553.44, 650.58) end=(553.92, 665.41), layer Metal2 on net net509
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(731.52, 1155.42) end=(733.44, 1181.67), layer Metal2 on net clknet_leaf_124_core_clk_regs
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2052, 37.38) end=(2084.64, 37.8), layer Metal3 on net pass_out[21]

The router reported 16 nets before it stopped. Twelve end on an SRAM pin on
the bottom edge of a macro (y = 665.41 or 1181.67 um, for example
``A_DIN[0]``, ``A_CLK`` and ``A_BIST_BM[42]``), and four on a port on the
right edge (x = 2084.64 um). The number depends on how many workers finish
before the stop, so other runs report other counts.

None of these pieces is diagonal in the database. The cause is the
``extract_parasitics`` call that the stage made before routing. OpenRCX
orders every wire in place, so the database that the router then reads is no
longer in the router's own form:

.. list-table::
   :header-rows: 1

   * - wire codes
     - as routed
     - after extraction
   * - paths
     - 720,724
     - 48,530
   * - junctions and shorts
     - 0
     - 59,218
   * - patch rectangles
     - 75,873
     - 0
   * - nets changed
     -
     - 48,530 of 48,530

``net509`` after extraction is one path that ends with an extended point on
the SRAM pin::

    TECH_VIA Via1_XY
    POINT     553440 638820
    POINT     553440 650580
    POINT     553920 650580
    POINT_EXT 553920 665410
    ITERM     u_win_store.u_win_next_lo.u_ram/A_BIST_BM[42]

The router skips the point just ahead of an extended point and joins the
point before it to the extended one, which gives exactly the reported piece
from (553.44, 650.58) to (553.92, 665.41). The router writes such ends as a
path of their own, with two points, so the shape never occurs in its own
wires. Extended ends occur where the access to an off-grid SRAM pin or a port
is planar (``DRT-0418`` warns of 658 such pins). In the extracted database,
1,190 nets have this shape, 1,143 of them with an SRAM pin and 47 with a
port. Every one of the 16 reported nets is among them.

Extraction also drops all min-area patches, so any database written after it
lacks them. The flow's own final report writes ``6_final.odb`` and
``6_final.def`` before it extracts, and the old stage would have written
``5_eco.odb`` after its last extraction.

Fix
---

Parasitics for the repair are extracted in a separate session that writes no
database. The ECO session reads the SPEF and never extracts before it
routes. It writes the routed database before its final extraction, which is
for the report only. The check for misread pieces is kept in the stage as a
guard. On the base database it found none.

Destroying the wires of only the reported nets was not practical, because
1,190 nets would need it and each stop cost about 5 minutes of pin access.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - nets rerouted
     - router result
     - violations
     - time
   * - old stage, no change
     - 0
     - stop, DRT-1010 on 16 nets
     - n/a
     - 297 s in ``detailed_route`` to the stop
   * - no extraction, no change
     - 0
     - complete
     - 119 after the first iteration, 0 at the end
     - 469 s in ``detailed_route``
   * - new stage, timing repair
     - 1,084
     - complete
     - 0, and 0 after the antenna round
     - 18 s extraction, 708 s in ``detailed_route``, 25 min in all

In the new stage, ``repair_timing`` resized 137 instances and swapped pins on
142. Antenna repair added 20 diodes and the second route again ended with no
violation. Wires changed on 1,518 nets, so about 430 nets outside the 1,084
touched ones were moved by the router. The database that was written keeps
its patches and contains no misread piece.

Slack on OpenRCX parasitics is as follows. ``report_worst_slack`` in this
OpenROAD takes no corner, so each figure is the worst over the slow and fast
corners.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS
     - -0.93 ns
     - -0.55 ns
   * - setup TNS
     - -90.20 ns
     - -20.12 ns
   * - hold WNS
     - -0.04 ns
     - -0.04 ns

Not checked
-----------

The following were not run or remain open:

* ``check_antennas`` after the second route still reported one net. The
  stage does not fail on it.
* The finishing steps (``do-finish``, ``do-gds``), KLayout DRC and sign-off
  were not run on the ECO variant.
* Routing from ``6_final.def`` in a fresh session and rerouting every net
  with the guides kept were not tried.
* The slack was not split by corner.
* The 16 reported nets come from one run at 4 threads. A count of 42 from
  another run was not reproduced.

The stage on revision 5
-----------------------

On revision 5 the stage is part of ``make finish``: it reads the routed base
(variant ``base``) and writes the variant ``final`` that sign-off reads. The
first sign-off of that layout (every group but DRC) found four things that
the flow had left, and the stage now repairs each:

.. list-table::
   :header-rows: 1

   * - sign-off finding
     - cause
     - step added
   * - parasitics: ``u_config_spare_tie_net`` partial
     - the base route left the net in two pieces (45 and 9 pins)
     - ``scripts/spef_opens.py`` lists every net whose resistor network does
       not join its pins, and the stage reroutes them
   * - electrical: 45 pins over slew, one over capacitance, at slow
     - the last repair saw the global-route estimate, 12% below sign-off's
       slow-corner capacitance, and long nets from single-strength drivers
     - ``repair_design`` with 10% margins on the extracted wires
   * - clocks: 211 ps of clock slew at typical on four registers
     - the tree builder hung registers straight on branch buffers, up to
       370 um away
     - registers over 100 um from a branch buffer move to the nearest leaf
       with room (nine on this layout)
   * - hold at fast: -0.04 ns after routing
     - routed wires below the global-route estimate
     - ``repair_timing -hold`` with the flow's 0.05 ns margin

After the reroute the extraction found one net open again: ``net743``, a
tie cell to eight BIST pins of ``u_win_prev_hi``. The router had joined the
tie cell's Metal2 wire onto the Metal3 trunk across the pins through an
overlapping piece without a junction, and a second route in place took the
same path. ``flow/eco_reroute.tcl`` now moves the tie cell of such a net by
ten sites and routes the net again, after which no net was open. On the
recorded layout that reroute ran twice, the first time without the move (it
was added after that run); a clean build runs it once.

The stage's own figures on revision 5, from ``5_5_eco.log`` (both corners in
one session, so setup is the slow corner's and hold the fast corner's):

.. code-block:: text

   before:   worst slack max -0.16   worst slack min -0.04   tns max -1.56
   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 19 buffers in 38 nets.
   [INFO RSZ-0032] Inserted 39 hold buffers.
   eco: 9 far register sinks moved onto leaves
   eco: rerouting 889 nets (touched 888 open 1)
   eco: detailed route took 394 s with 0 violations

The session's last report read -1.20 ns after the reroute. It is wrong: the
same database and SPEF read in a session of its own
(``scripts/timing_gap.tcl``, SDC after the corner parasitics) gave +0.066 ns
setup and +0.017 ns hold, and sign-off's figures are in
:doc:`route_rev5`. The stage's report is kept for the record but not used.
