Flow timing against sign-off
============================

On the third routed pass of revision 4 (``build5``, flow ``5fe16e2``), the
worst setup path of core_clk runs from ``u_win_align.ring_read[0]`` to
``u_win_align.aligned_row[65]``. The flow's report put it at -0.928 ns on its
own extraction, and sign-off put it at -1.537 ns at the slow corner. The two
read the same database (``6_final.odb`` and sign-off's ``layout/final.odb``
are byte-identical) with the same SDC, derates and Liberty. Sign-off's copy
of the 256x64 SRAM view under ``signoff/p5/liberty/`` is identical to the
kit's file that the flow reads (the ORFS platform copy differs only in the
unit of one ``max_capacitance``, and neither side reads it).

Cause
-----

Sign-off extracts once at nominal with the same rules file as the flow, then
derives each corner's SPEF by rewriting the capacitance unit in the header.
All three SPEF files and the flow's ``6_final.spef`` are otherwise
byte-identical::

    6_final.spef             *C_UNIT 1 PF
    slow_1p08V_125C.spef     *C_UNIT 1.12 PF
    typ_1p20V_25C.spef       *C_UNIT 1 PF
    fast_1p32V_m40C.spef     *C_UNIT 0.88 PF

Every wire and coupling capacitance is 12% higher at the slow corner and 12%
lower at the fast one, and resistance is unchanged. Because the header is the
only difference, a comparison that skips it finds identical files. The flow
times both corners on the nominal values.

Starting from the flow's report session, one setting was changed at a time:

.. list-table::
   :header-rows: 1

   * - session
     - core_clk setup, slow
     - hold, fast
   * - flow report: both corners, ``6_final.spef``, SDC before SPEF
     - -0.928 ns
     - -0.048 ns
   * - slow corner only
     - -0.928 ns
     -
   * - slow corner only, SPEF read before and after the SDC, recovery checks on
     - -0.928 ns
     -
   * - as above with ``*C_UNIT 1.12 PF`` (sign-off's slow session)
     - -1.537 ns
     -
   * - fast corner only with ``*C_UNIT 0.88 PF`` (sign-off's fast session)
     -
     - -0.043 ns
   * - both corners in one session, each corner's scaled SPEF
     - -1.537 ns
     - -0.043 ns

Both sign-off figures are reproduced exactly (sign-off's ``sta.tsv`` gives
-1.537256 and -0.042892). The number of corners in a session and the order of
SPEF and SDC move core_clk by less than 1 ps, and the SRAM view is the same
file on both sides. The order
moves mem_clk's port paths by 12 ps (1.281 against 1.293 ns), because the
SDC's ``at_mean_arrival`` picks its reference register from whatever
parasitics are loaded at the time.

Along the worst path the 0.609 ns difference splits as follows:

.. list-table::
   :header-rows: 1

   * - part
     - flow
     - sign-off
     - difference
   * - launch clock latency
     - 2.244 ns
     - 2.308 ns
     - +64 ps
   * - data path
     - 7.926 ns
     - 8.546 ns
     - +620 ps
   * - capture clock latency
     - 2.235 ns
     - 2.310 ns
     - -75 ps
   * - pessimism removal, setup time
     - 0.105, 0.390 ns
     - 0.110, 0.395 ns
     - 0 ps together

Of the data path's 620 ps, 246 ps are in one stage, an ``sg13g2_a22oi_1``
that drives 0.227 pF (0.253 pF at the slow corner) with a slew near 3 ns::

    _52395_/Y (sg13g2_a22oi_1)  flow      0.227  2.895  2.195   8.496 ^
    _52395_/Y (sg13g2_a22oi_1)  sign-off  0.253  3.228  2.441   9.072 ^

The next stage takes 73 ps more from that slew, and the first fanout buffers
of ``ring_read[0]`` take 20 to 50 ps each.

Stages
------

The table gives, for each stage of the same run, the worst setup slack at the
slow corner (every path group), the worst hold slack at the fast corner, and
the setup slack of the watched path. The flow view is the flow's own report
session: both corners in one session on the platform's nominal RC. The
sign-off view uses one session per corner with the wire capacitance scaled by
1.12 or 0.88, in the estimates as in the SPEF. Sign-off itself extracts only
the routed layout, so before routing that view is the estimate sign-off's
scaling implies. The last column gives both corners in one session with
per-corner RC (the recommended setting below).

.. list-table::
   :header-rows: 1

   * - stage, parasitics
     - figure
     - flow view
     - sign-off view
     - both corners, per-corner RC
   * - placed (``3_place``), placement estimate, ideal clocks
     - setup, hold, path
     - -0.326, -0.169, 0.257 ns
     - -0.580, -0.178, -0.159 ns
     - -0.580, -0.178, -0.159 ns
   * - after the tree (``4_cts``), placement estimate
     - setup, hold, path
     - -0.588, 0.027, 0.180 ns
     - -0.854, 0.027, -0.238 ns
     - -0.854, 0.027, -0.238 ns
   * - global route (``5_1_grt``), global routing estimate
     - setup, hold, path
     - -1.188, -0.038, 0.289 ns
     - -1.597, -0.043, -0.175 ns
     - -1.597, -0.043, -0.175 ns
   * - routed (``6_final``), flow extraction
     - setup, hold, path
     - -0.928, -0.048, -0.928 ns
     - -1.537, -0.043, -1.537 ns
     - -1.537, -0.043, -1.537 ns
   * - sign-off (``signoff/p5``), its own SPEF and views
     - setup, hold, path
     - 
     - -1.537, -0.043, -1.537 ns
     -

The sign-off view is worse than the flow view at every stage, by 0.25 ns at
placement, 0.27 ns after the tree, 0.41 ns at global route and 0.61 ns once
routed, because the wire share of the delay grows with each stage. Hold is
hardly affected (9 ps at most), since the worst hold paths carry little wire.

With per-corner RC the global route estimate predicts sign-off's worst setup
slack to within 60 ps (-1.597 against -1.537 ns) and its hold slack exactly.
Individual nets still differ: the watched path at global route runs through
another branch and reads -0.175 ns, 1.36 ns better than routed. For example,
``ring_read[0]/Q`` was estimated at 0.118 pF and extracted at 0.240 pF. Over
the 42,000 nets that ``5_1_grt`` shares with the routed SPEF, the global
routing estimate sums to 481 pF against 447 pF extracted, and the placement
estimate to 429 pF against 445 pF. The
nominal layer values in ``setRC.tcl`` are therefore right on average, and only
the corner factor was missing.

Recommended settings
--------------------

The settings below make the flow time each corner the way sign-off does. The
measured effect of each is given in the tables above.

.. list-table::
   :header-rows: 1

   * - setting
     - effect on this run
   * - ``LAYER_PARASITICS_FILE`` pointing at a file that, after the platform's
       ``setRC.tcl``, sets ``set_layer_rc -corner`` and ``set_wire_rc -corner``
       with capacitance x1.12 at slow and x0.88 at fast
       (``flow/rc.tcl``)
     - setup -0.326 to -0.580 ns placed, -0.588 to -0.854 ns after the tree,
       -1.188 to -1.597 ns at global route, within 60 ps of sign-off
   * - corner SPEFs for the final report and ``flow/report.tcl``: the
       extraction's SPEF with ``*C_UNIT`` rewritten to 1.12 and 0.88, read
       with ``read_spef -corner``
     - routed setup -0.928 to -1.537 ns and hold -0.048 to -0.043 ns, both
       equal to sign-off
   * - read the SPEF in ``flow/report.tcl`` before sourcing the SDC, and again
       after it
     - mem_clk setup 1.281 to 1.292 ns (sign-off 1.293 ns), core_clk unchanged
   * - ``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``
     - keep 0.0 and 0.05 ns. The remaining gap is 60 ps on the pessimistic
       side at global route and 5 ps on hold.

Note that ORFS's ``detail_place.tcl`` sources the platform's ``setRC.tcl``
again after loading the design, which resets every corner to nominal, so
``flow/place_repair.tcl`` must source the corner file again before it
repairs. Separate sessions for each corner are not needed, because both
corners in one session with their own RC give sign-off's figures to the
picosecond. A setup margin in place of per-corner RC would have to grow from
0.25 ns at placement to 0.61 ns at routing, and would still repair the wrong
paths.

Scripts
-------

``scripts/timing_gap.sh RESULTS_DIR OUT_DIR [SIGNOFF_DIR]`` runs the four
views on ``3_place``, ``4_cts``, ``5_1_grt`` and ``6_final`` of a flow
results folder, and sign-off's two sessions when its run folder is given.
It runs two sessions at a time and writes ``table.txt``, and a log and a path
report for each case. Each session is ``scripts/timing_gap.tcl``, set through
``GAP_*`` variables (database, corners, parasitics, SPEF and its capacitance
factor, layer RC file, Liberty views, watched path). This record was made
with::

    scripts/timing_gap.sh \
        /var/cache/anguilla-occ/build5/flow/results/ihp-sg13g2/anguilla_occ/base \
        /var/cache/anguilla-occ/exp-gap/stages2 \
        /var/cache/anguilla-occ/build5/signoff/p5

Each session took about 40 s with one thread.

Not checked
-----------

No flow stage was rerun with the corner RC, so the repair's response to it
(cells added, runtime, routability at global route) is not known. The figures
above time the databases as built on nominal RC. OpenRCX's ``adjust_rc`` can
scale the extraction in place of the header rewrite, but it was not tried.
Neither the full sign-off nor ``signoff run --only timing`` was run. The p5
run's sessions were reproduced exactly, so its files were used. The typical
corner and shift mode were not compared.
