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

SIGNOFF_BASE_PLACEHOLDER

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
     - REV_R2_SETUP
     - REV_R2_FAIL
     - REV_R2_OTHER
     - REV_R2_TOUCHED

In R1 the worst path started at ``u_config.band_threshold[1]``, which the
second round had sized to ``sg13g2_sdfrbpq_2`` but which still took 0.98 ns
to drive 304 fF across 850 um to the compare. The second round's sizing with
the stage's tightened limits (2.25 ns, 0.27 pF) resized 28 drivers and
buffered 29 nets, nearly all of the base, and the legalization after it moved
16 clock buffers, which the frozen clock tree check lists.

REVISION_PLACEHOLDER

Not checked
-----------

NOT_CHECKED_PLACEHOLDER
