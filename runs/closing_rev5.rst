Closing pass on revision 5
==========================

The previous record (:doc:`route_rev5`) left the base with three SRAM
write-data pins over slew by at most 5.3 ps, three ring-entry clock pins at
160.6 ps against 150 ps at typical, and an unfinished DRC run, and the band
threshold revision 3.121 ns short of setup on the fetch decision loop. This
record covers the routed ECO stage's changes for those, the base's recorded
sign-off and the revision's layout. RTL is revision 5 (commit ``3fe3c39``)
throughout; the base route (variant ``base``) is the one of
:doc:`route_rev5`, and only the ECO stage and what follows it were run again.

Base: the stage's two clock and slew fixes
------------------------------------------

Two changes went into ``flow/eco.tcl``:

- SRAM inputs now count as over slew above 0.9 of their Liberty limit of
  0.5952 ns (``get_property slew_max`` on each macro input), so their
  drivers are sized up with the rest.
- The clock-buffer step for far registers behind a clock gate, fixed in
  ``1509821`` so that it finds its pins, was run for the first time.

The first run (attempt 1 below) took every gated register more than 190 um
from its buffer, as the step was then written. It put a ``sg13g2_buf_8`` on
64 groups of ring-entry registers, and the hold repair after it inserted 150
buffers; the reroute took 2,389 nets. A sign-off of that layout, every group
but DRC (``--out build/signoff/check15``), was far worse than the recorded
one:

.. code-block:: text

   FAIL  antenna      net17234 on Metal3 at _79237_/A2 (ratio 253.42, at most 200.00), net17337 (239.03)
   OPEN  electrical   slew/func/slow: 8 pins over; worst u_win_align.selected_row[196]/D 6.83 ns (at most 2.507)
                      capacitance/func/slow: 6 pins over; worst _52626_/Y 502.7 fF (at most 300)
   FAIL  slack        setup/func/slow: -1.4953 ns, u_win_align.rows[5].prev_row[68]/Q to selected_row[196]/D
                      hold/func/fast: -0.26399 ns, rows[0].prev_row[65]/Q to rows[0].prev_row[69]/SCD; 43 endpoints
   OPEN  clocks       slew/func/typ: 553.39 ps (at most 150), u_win_align.rows[3].prev_row[65]/CLK; 5 pins over

The worst capacitance pin, ``_52626_``, drives a 410 um net to
``selected_row[196]`` at 502.7 fF, about five times what its length asks, so
the reroute through the ring had detoured it; the cause was not traced
further. The step now buffers a gated register only where its clock slew at
the slow corner is over 190 ps, the same clock limit that the sizing loop
uses, and on the base that is one group of two registers (attempt 2).

.. list-table::
   :header-rows: 1

   * - layout
     - clock buffers
     - hold buffers
     - nets rerouted
     - setup at slow
     - hold at fast
     - electrical
     - clock slew at typical
     - antenna
   * - recorded in :doc:`route_rev5` (flow ``600a4b4``)
     - 0 (step found no pins)
     - not kept
     - 889
     - +0.116 ns
     - +0.022 ns
     - 3 ``A_DIN`` pins over, by at most 5.3 ps
     - 160.6 ps, 3 pins
     - clean
   * - attempt 1: gated registers over 190 um
     - 64
     - 150
     - 2,389
     - -1.495 ns
     - -0.264 ns
     - 8 slew, 6 capacitance pins
     - 553.4 ps, 5 pins
     - 2 nets
   * - attempt 2: gated registers over 190 ps at slow (commit ``6a2927c``)
     - 1 (two registers)
     - as the stage's log
     - 1,674
     - +0.116 ns
     - +0.018 ns
     - none
     - 148.7 ps
     - clean

The figures of attempt 2 are from ``signoff run --only
antenna,slack,clocks,electrical`` (``--out build/signoff/check17``); the
recorded sign-off of the same layout is below.

The ECO stage's OpenROAD session crashed twice at its start while this pass
ran, each time before any edit: once with ``can't read "far": no such
variable`` at the first clock step, once with ``ORD-2018`` inside OpenSTA's
threads right after reading the parasitics. The same script on the same
inputs then ran through. The cause was not found; a stage that fails so
stops ``make``, and the stage is run again.

Base: recorded sign-off
-----------------------

The recorded sign-off is the one of ``make signoff`` from an empty
``build/`` at commit ``95d4775``, which rebuilt the base from synthesis with
eight threads. Its ECO stage log matched the one of attempt 2 line for line
(9 sinks moved, one clock buffer for two registers, 45, 33, 7 and 3 drivers
resized, 55 nets buffered, 1,674 nets rerouted, 0 router violations), and
``make report STAGE=6_final VARIANT=final`` gave the same slacks. A release run of the layout (``signoff run signoff/anguilla_occ.toml
--release -j 3``, ``--out build/signoff/release-base``) ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2322 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  slack        39 of 39 items passed, 1912 s
   PASS  electrical   19 of 19 items passed, 1907 s
   PASS  clocks       16 of 16 items passed, 2953 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS anguilla_occ: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC ran the kit's deck in the front, back and wells groups with no
marker; the Metal1 rules are in the back group. The ``record`` item compared
its figures with the earlier recorded run of ``runs/signoff.csv``, all
within 2%. The configuration leaves the kit's density rules out, which
:doc:`density_probe` runs apart, and the two SRAM macro types are black
boxes in DRC and LVS.

The recorded run that ``make signoff`` started beside it (``-j 8
--record``, ``--out build/signoff/full``) also runs the kit's extra rules in
six more sessions, and its latch-up session (rules ``LU.c`` and ``LU.c1``)
ran for about four hours on one core. It ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 14827 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS anguilla_occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures written to ``runs/signoff.csv`` equal those of the earlier
recorded run, so the file did not change, and ``make signoff`` then ran the
project's checks below on the same database.

The project's checks then ran on the same database (``make scan-flush
check-layout check-pins xcheck``): the nine chains flushed (8 x 758 or 759 and 290 flops),
``LAYOUT CHECK PASS`` (utilization 54.2%), the 540 pins matched the pin table
and ``XCHECK PASS``.

.. list-table::
   :header-rows: 1

   * - figure
     - recorded in :doc:`route_rev5`
     - signed off here
   * - setup at slow
     - +0.116 ns
     - +0.116 ns
   * - hold at fast
     - +0.022 ns
     - +0.018 ns
   * - slew, capacitance, fanout
     - 3 ``A_DIN`` pins over slew
     - 0 pins over; worst ``A_DIN[25]`` 0.548 ns against 0.595 ns
   * - clock slew at typical
     - 160.6 ps
     - 148.7 ps
   * - DRC
     - final layout's run unfinished
     - 0 violations in every group
   * - fetch loop at slow
     - +0.242 ns to registers, +1.456 ns to the SRAM addresses
     - +0.242 ns and +1.541 ns
   * - cell area
     - 859,674 um2
     - 859,719 um2
   * - power on the workload
     - 68.3 mW
     - 68.3 mW
   * - verdict
     - SIGNOFF FAIL (electrical, clocks), DRC unfinished
     - SIGNOFF PASS

Band threshold revision
-----------------------

The revision's setup miss had two causes. The spare gates beside
``occ_fetch_ctrl`` stand at the centre of that unit's flops, about 1,200 um
west of the decision registers ``d_width`` and ``d_class`` of the band sizer,
so the compare hung two long wires into the one-cycle decision; and the edit
round's timing repair saw the new nets without wires. Three changes were
made, each judged by a sign-off of the slack, clocks, electrical, antenna and
frozen groups:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup at slow
     - failing endpoints
     - other failures
     - cells touched
   * - recorded in :doc:`route_rev5`
     - spares used in place, one round
     - -3.121 ns
     - 1,379
     - ``d_width`` outputs over capacitance, frozen clock tree
     - 13
   * - R1
     - compare gates moved beside ``d_width``, the AND beside ``d_class``;
       second round on the first round's extraction with the base's slew
       and capacitance sizing
     - -0.228 ns
     - 51
     - 2 slew pins of the base (2.92 ns), 16 clock-tree cells moved by
       legalization, 3 clock pins at 152.5 ps
     - 347
   * - R2
     - buffer beside each threshold flop for the compare, the AND and last
       compare gate sized up; both rounds leave the base's nets alone and
       legalize with every unchanged cell locked
     - +0.120 ns (``make report``); sign-off's ``slack`` passes
     - 0
     - none
     - 31 by ``scripts/check_eco.tcl`` (19 added, 12 moved)

In R1 the worst path started at ``u_config.band_threshold[1]``, which the
second round had sized to ``sg13g2_sdfrbpq_2`` but which still took 0.98 ns
to drive 304 fF across 850 um to the compare. The second round's sizing with
the stage's tightened limits (2.25 ns, 0.27 pF) resized 28 drivers and
buffered 29 nets, nearly all of the base, and the legalization after it moved
16 clock buffers, which the frozen clock tree check lists.

R2 is the layout of commit ``95d4775``, built again by ``make eco-signoff``
on the rebuilt base. The edit round placed the compare beside ``d_width``
and the gated class beside ``d_class`` and rerouted 88 nets; the repair
round found nothing to repair and rerouted none:

.. code-block:: text

   band threshold: 3 pins moved to the gated class, 2 gates copied, 3 kept
   band threshold: compare placed at (1840.6, 664.8), gated class at (1539.7, 818.7)
   eco: 48301 unchanged cells locked for legalization
   eco: rerouting 88 nets (touched 88)
   eco: detailed route took 884 s with 0 violations
   eco: 48333 unchanged cells locked for legalization
   eco: rerouting 0 nets ()

Its sign-off (``make eco-signoff``, ``signoff run
signoff/anguilla_occ_eco.toml -j 8 --record``, ``--out build/signoff/eco``)
had passed every group but DRC and the end-of-run goals when this record was
written:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 221 s
   PASS  electrical   19 of 19 items passed, 375 s
   PASS  slack        39 of 39 items passed, 384 s
   PASS  gatesim      8 of 8 items passed, 396 s
   PASS  frozen       5 of 5 items passed, 499 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  clocks       16 of 16 items passed, 570 s
   PASS  lvs          11 of 11 items passed, 1501 s

Its DRC runs the same sessions as the base's. The front, back and wells
groups and four of the six extra sessions had ended, and two (the latch-up
rules ``LU.c`` and ``LU.c1`` among them) were still running, so the
revision's figures in ``runs/signoff.csv`` are still those of the earlier
layout with -3.121 ns.

That run was stopped before its DRC ended. The same command (``signoff run
signoff/anguilla_occ_eco.toml -j 8 --out build/signoff/eco --record``) was
run again on the same database, from commit ``98c0f25``, and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 15111 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_block=16.133 ... cell_area_um2=8.5995e+05 power_mw=66.86
            setup_slack_ns=0.11993 hold_slack_ns=0.041754 ... eco_cells_touched=26
   SIGNOFF PASS anguilla_occ_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every other group passed as in the run above. ``eco_cells_touched`` is 26
(at most 400): the command counts 14 cells added and 12 moved, with 3
removed and 4 resized. ``scripts/check_eco.tcl``, which counts each of the
three renamed spares as one added and one removed, finds 19 added and 12
moved. The difference of five added cells was not traced cell by cell, so
it is not known whether the command counts the renamed spares. The
figures replace the earlier layout's rows in ``runs/signoff.csv`` (setup
-3.121 ns there before).

On the same database ``make scan-flush check-layout check-pins check-eco
CHECK_SPARES=0`` passed: the nine chains flush (8 x 758 or 759 and 290
flops), the layout check passes every item but the spare cells, which it
does not judge on a revision that uses them, the 540 pins match the pin
table, and the comparison with the base finds the 8 SRAMs, the 47,585
supply shapes and the 288 pass-through flops unchanged and the three new
flops on the leaves and chains of the spares they replace. ``make report
STAGE=6_final VARIANT=eco`` gives +0.120 ns for ``core_clk`` at slow,
+0.242 ns on the fetch loop to registers and +0.661 ns to the window SRAM
addresses, from ``u_config.band_threshold[1]``, which ``runs/fetch_loop.csv``
records.

After the recorded run above, the same four checks were run again on the
same database (``make scan-flush check-layout check-pins check-eco``, from
commit ``dbd1c93``) with the same results: ``SCAN FLUSH PASS``, ``LAYOUT
CHECK PARTIAL (spare cells not judged)``, ``check_pins: passed`` and ``ECO
CHECK PASS`` (cells added 19, removed 3, moved 12, resized 4). The
four-state check, which had run on the base's RTL only, was then run on the
patched RTL as well (``make eco-xcheck``, now part of ``make eco-signoff``):
4,003 core samples, 720 results, 0 unknown, ``XCHECK PASS``.

Release runs
------------

``make release`` runs ``signoff run ... --release`` on each revision. The
base's (``make release-base THREADS=6``, at commit ``6f376e6``, ``--out
build/signoff/release-base``) and the revision's (``make release-eco
THREADS=8``, started at commit ``dbd1c93`` with the ``runs/signoff.csv``
that its recorded run had just written, committed unchanged in ``96d1bea``,
``--out build/signoff/release-eco``) ended:

.. code-block:: text

   base      PASS  drc          3 of 3 items passed, 1204 s
             PASS  record       16 of 16 items passed
             SIGNOFF PASS anguilla_occ: 30 passed; not applicable: frozen, rebuilt, levels, faults
   revision  PASS  drc          3 of 3 items passed, 1086 s
             PASS  record       17 of 17 items passed
             SIGNOFF PASS anguilla_occ_eco: 31 passed; not applicable: rebuilt, levels, faults

Both DRC runs left the kit's extra rules out, by the command's rule for a
release of over 10,000 cells; the recorded runs above ran them on the same
GDS files. Release 1.0 is tagged ``v1.0``.

Not checked
-----------

- The sign-off configurations leave the kit's density rules out; run apart
  in :doc:`density_probe`, they fail on both revisions. The SRAM macros are
  black boxes in DRC and LVS.
- The ECO stage's two start-up crashes were not traced to a cause.
- The long capacitance detour of ``_52626_`` in attempt 1 was not traced.
