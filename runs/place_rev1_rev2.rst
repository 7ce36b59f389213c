Placement of revisions 1 and 2
==============================

Both runs placed the full block (43,300 synthesized cells, 5,254 scan flops,
eight SRAMs) at 133 MHz on the floorplan of :doc:`../doc/floorplan`, with
scan flops, the ten clock gates and the spare cells in. Timing is read by
``make report`` (``flow/report.tcl``) in ``func`` mode at the slow corner on
ideal clocks, with 5% OCV and 3% setup uncertainty.

Revision 1 is the RTL of commit ``9e300f7``, run as variant ``rev1`` with the
flow of commit ``3ebf8e7``. Revision 2 is commit ``3ebf8e7``, variant
``base``.

First run and its cause
-----------------------

The stock placement stage only buffers for slew, fanout and capacitance. On
revision 1 it left core_clk at -12.6 ns, with 1,365 failing endpoints. The
worst path ran from ``u_band_sizer.d_frame`` through the 32 tag compares,
the hit, the stall and its fanout of about 1,500 enables into
``u_vec_rows.nb_edge_threshold``, over 20 single-strength buffers. The lane
path from ``u_win_align.ring_read`` through the ring select, the row shift and
the lane subtraction was at -10.4 ns.

Two changes followed:

- ``flow/place_repair.tcl`` repairs setup after detailed placement. Repair
  strings single-fanout ``rebuffer`` cells in series (up to 17 in one chain,
  1.8 ns on the worst path), so the chains are removed between rounds and
  the last round only sizes and swaps.
- Revision 2 compares every tag a cycle ahead, against the next tag state,
  for the block in D and the block in B, and registers the aligned rows
  before the match lanes (:doc:`../doc/plan`, fetch decision and pass).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1
     - revision 2
   * - core_clk WNS
     - -0.345 ns
     - -0.322 ns
   * - core_clk TNS, failing endpoints
     - -9.60 ns, 63
     - -11.99 ns, 51
   * - mem_clk WNS
     - 1.599 ns
     - 1.604 ns
   * - fetch loop to registers
     - -0.146 ns
     - -0.137 ns
   * - fetch loop to the window SRAM addresses
     - 2.593 ns
     - 3.486 ns

Both meet the placement target of -0.38 ns on core_clk and -0.33 ns on
mem_clk. The worst endpoints of both are the edge detector's E register::

    u_edge_detect.e_bg_y[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.95    7.37   -0.43 (VIOLATED)
    u_edge_detect.e_normal[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.95    7.38   -0.43 (VIOLATED)

(revision 2 before the last sizing round), starting at
``u_vec_rows.east_centre_select``, the select of the east neighbour column.

With setup repair at placement, revision 1's fetch loop is not worse than
revision 2's. The lookahead compare of revision 2 moved the loop's slack from
the decision to the compare of the block in B, which :doc:`cts_rev2` shows.

.. image:: images/place_rev2.png
   :width: 600

Not checked
-----------

Hold is not judged before the tree. The unrepaired slack of revision 2 was
not recorded, since revision 1's first run gave the cause.
