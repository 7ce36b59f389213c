Routing and sign-off of revision 4
==================================

Revision 4 (commit ``9f0418e``) was taken through the clock tree, global and
detailed routing and finishing, and signed off with
``signoff run signoff/anguilla_occ.toml``. Three passes were made: two from
the placed database of :doc:`place_rev3_rev4` on the first synthesis'
outline, and a third from synthesis on the outline redone for 52%.

Clock tree
----------

The tree stage's repair put a chain of 45 single ``rebuffer`` buffers into the
fetch loop, between the decision and the window SRAM address select::

    _47692_/Y (sg13g2_nand4_1)          4.664 v
    rebuffer11798/X (sg13g2_buf_1)      4.874 v
    ...
    rebuffer11755/X (sg13g2_buf_1)      9.595 v
    u_win_store.u_win_prev_hi.u_ram/A_ADDR[4]   -0.743 slack (VIOLATED)

``flow/cts.tcl`` now removes such chains after the repair, repairs setup again
by sizing and then hold. On placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - chains kept
     - chains removed
   * - core_clk WNS
     - -0.750 ns
     - -0.145 ns
   * - fetch loop to registers
     - -0.750 ns
     - 0.009 ns
   * - fetch loop to the window SRAM addresses
     - -0.743 ns
     - 2.394 ns
   * - worst hold, fast corner
     - 0.00 ns
     - 0.00 ns

All layout checks of ``scripts/check_layout.tcl`` passed on this tree:
utilization 54.3%, port-register skew at most 0.254 ns (``fetch_req_*``),
clock fanout at most 8, the 179 leaves of the configuration and fetch units at
most 6 sinks, twelve spare flops and 44 spare gates within 91.7 um of their
units, all eight SRAM clocks on ungated register leaves, and 144 pass-through
bits with two stages each.

First routed pass
-----------------

Flow of commit ``455d20e``. Global routing skipped its stock repair
(``SKIP_INCREMENTAL_REPAIR``) and
detailed routing ended with no violation and no antenna fault. On the
parasitics of ``6_final.spef`` (OpenRCX) core_clk read -2.59 ns, against
-0.145 ns on placement parasitics. Sign-off on a frozen copy of this database
(``build/signoff/full1``) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl
     - pass (gatesim 24 of 24 runs on both netlists)
   * - lvs, antenna, routing, macros, placement, power, parasitics, corners
     - pass
   * - crossings, sdc, constrained, exceptions
     - pass
   * - structure
     - fail: seven constant outputs not listed (``fetch_req_addr[5:0]``, ``res_data[91]``)
   * - slack
     - fail: setup -3.346 ns at slow (436 endpoints, ``u_win_align.ring_read`` to ``aligned_row``); hold -0.253 ns at slow and -0.152 ns at fast on ``u_fetch_ctrl.window_data`` to the window SRAM ``A_DIN``
   * - electrical
     - fail: 84 pins over the 2.507 ns slew limit, 60 pins over their capacitance limit (SRAM ``A_DOUT`` at up to 229 fF against 64 fF)
   * - clocks
     - fail: 10 flop clock pins of ``u_win_align.rows[2]`` at 339 ps slew at the typical corner, against 150 ps
   * - grid, ir
     - fail and error: the 44 spare gates' supply pins were on no net, since ``global_connect`` skips dont_touch cells

The worst path shows a routed net that no repair had seen::

    _51654_/Y (sg13g2_a22oi_1)   0.329 pF   4.211 ns slew   3.128 ns
    u_win_align.aligned_row[78]$_DFF_P_/D   -2.592 slack (VIOLATED)

Changes for the second pass
---------------------------

- Global routing runs its stock repair again, with setup moves limited to
  sizing, swapping and cloning (``SETUP_MOVE_SEQUENCE``), so that long routed
  nets are buffered for slew and capacitance without rebuffer chains.
- The hold margin is 0.05 ns. At 0.1 ns the repair added 700 buffers and the
  incremental global route overflowed (GRT-0116). The Metal2 and Metal3
  reserves dropped from 0.65 and 0.5 to 0.5 and 0.35.
- ``flow/eco.tcl`` repairs setup by sizing on the routed database with
  extracted parasitics and reroutes the touched nets. A first version that
  also buffered left diagonal wire pieces on the new nets, and the detailed
  router stopped on them (DRT-1010).
- The spare gates are set dont_touch after ``global_connect``, and the ECO
  connects their supplies.
- ``signoff/anguilla_occ.toml`` allows the seven constant outputs, each with
  its reason.

Second routed pass
------------------

Flow of commit ``73bade3``. Global routing repaired 373 setup endpoints by
sizing and swapping and added 568 hold buffers, with no overflow. Detailed
routing ended with no violation and no antenna fault. ``flow/eco.tcl`` then
resized 110 cells and swapped pins on 146 on OpenRCX parasitics, which it
estimated at -0.16 ns, but its detailed route stopped on ``DRT-1010`` (diagonal wire pieces on 42 nets, among them
``fetch_req_valid`` and nets at the SRAM pin edges). A trial of the same
script with the repair left out stopped on the same 42 nets, so the pieces
come from the routed database itself. The block was finished without the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - core_clk WNS, OpenRCX (``make report STAGE=6_final``)
     - -2.592 ns
     - -0.868 ns
   * - core_clk setup at sign-off, slow corner
     - -3.346 ns, 436 endpoints, TNS -404.3 ns
     - -1.457 ns, 432 endpoints, TNS -195.8 ns
   * - worst hold at sign-off
     - -0.253 ns (slow), 30 + 64 + 146 endpoints
     - -0.024 ns (fast), 6 endpoints (``scan_in[6]`` to a spare flop)
   * - slew and capacitance at the slow corner
     - 84 and 60 pins over
     - 55 and 50 pins over (SRAM ``A_DOUT`` at up to 95.6 fF)
   * - fetch loop to registers, to SRAM addresses (OpenRCX)
     - -1.881 ns, 0.685 ns
     - -0.727 ns, 0.899 ns
   * - cells (fill and SRAMs left out), area
     -
     - 48,857, 800,430 um2
   * - utilization (cells and SRAMs over the core)
     - 
     - 54.8%
   * - IR drop, flow estimate
     - 2.90%
     - 3.03%

Sign-off of this pass (``build/signoff/full2`` with every group, and
``build/signoff/full3`` with every group but DRC and ``--record``, which wrote
``runs/signoff.csv``) passed 23 groups, among them LVS, equivalence, both
gate-level simulations, crossings, constraints, routing and antenna, with a
power of 58.7 mW on the workload. DRC's finished rule groups found 202 M1.b
and 4 NW.b1 faults where the two SRAMs of each vector pair abut; two rule
groups of the deck had not ended after more than an hour on one core each.
``make scan-flush`` and ``make check-layout`` pass on the final database
(utilization 54.7%, port-register skew at most 0.371 ns).

The worst setup paths still run from the ring read select to the aligned row
register in the window channel::

    u_win_align.ring_read[2]$_DFFE_PP_/Q to u_win_align.aligned_row[72]$_DFF_P_/D  -1.4572 ns

.. image:: images/route_rev4.png
   :width: 600

Open after this pass
--------------------

- Setup on core_clk, the slew and capacitance limits, the clock slew of ten
  flops behind ``u_win_align.rows[0]``'s gate at the typical corner, and six
  hold endpoints on spare-flop scan inputs.
- The spare gates' supply pins (grid), which also stop the IR check; the
  placement predates the fix in ``flow/spares.tcl``.
- DRC of the abutted vector SRAM pairs, fixed in ``flow/floorplan.tcl`` after
  this pass.
- The outline: this pass keeps the first synthesis' outline, at 54.8%.

Third pass
----------

The flow of commit ``6e12b05`` with the outline of :doc:`../doc/floorplan` (commit ``5fe16e2``)
(core 2,054.40 x 1,285.20 um), the vector SRAM pairs 4.8 um apart and the
spare gates' supplies connected, from synthesis to GDS in 56 minutes on eight
threads. Sign-off with every group but DRC and ``--record`` wrote
``runs/signoff.csv``, and DRC ran on its own.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - core_clk setup at sign-off, slow corner
     - -1.457 ns, 432 endpoints, TNS -195.8 ns
     - -1.537 ns, 464 endpoints, TNS -247.2 ns
   * - worst hold at sign-off, fast corner
     - -0.024 ns, 6 endpoints
     - -0.043 ns, 5 endpoints (scan inputs of ring entries)
   * - slew and capacitance, slow corner
     - 55 and 50 pins over
     - 64 and 32 pins over
   * - clock slew, typical corner
     - 269 ps on 10 pins
     - 358 ps on 5 pins
   * - grid
     - 88 spare-gate supply pins on no net
     - pass
   * - IR drop at sign-off
     - not computed
     - 0.23%
   * - utilization
     - 54.7%
     - 51.8% (798,115 um2 of cells)
   * - fetch loop to registers, to SRAM addresses (OpenRCX)
     - -0.727 ns, 0.899 ns
     - -0.413 ns, 1.067 ns
   * - power on the workload
     - 58.7 mW
     - 58.9 mW
   * - DRC
     - 202 M1.b and 4 NW.b1
     - front, wells and extra rule groups 1, 2, 3 and 5 clean; back (Metal1) and extra groups 0 and 4 not finished when this record was written

LVS, equivalence, both gate-level simulations, crossings, constraints,
routing, antenna, grid and IR pass, and ``make check-layout`` passes on the
final database. Setup is 80 ps worse than in the second pass on the larger
core, and the worst paths are the same ring-select paths::

    u_win_align.ring_read[0]$_DFFE_PP_/Q to u_win_align.aligned_row[65]$_DFF_P_/D  -1.5373 ns

.. image:: images/route_rev4_pass3.png
   :width: 600

The README's figures come from this pass.
