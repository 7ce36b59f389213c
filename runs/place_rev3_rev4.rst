Placement of revisions 3 and 4
==============================

Revision 3 (commit ``d8baae2``) made two changes after :doc:`cts_rev2`:

- both lookahead tag compares are registered, and the registered front-end
  enable selects between them in the decision cycle, because synthesis had
  moved the select ahead of the match registers into the compare keys;
- the edge detector measures the three east axes against each of the five
  east candidates and selects afterwards, to take the row select off the
  path into E.

Revision 4 (commit ``9f0418e``) keeps the first change and returns to the
edge detector of revision 2. Its placement ran as variant ``expA`` with the
RTL of that commit and the flow of ``d8baae2``, and the ``base`` variant
continued from that placed database. Both placements used
``flow/place_repair.tcl`` as in :doc:`place_rev1_rev2`.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2
     - revision 3
     - revision 4
   * - core_clk WNS, placed
     - -0.322 ns
     - -0.883 ns
     - -0.062 ns
   * - core_clk TNS, failing endpoints
     - -11.99 ns, 51
     - -36.15 ns, 51
     - -0.69 ns, 26
   * - fetch loop to registers
     - -0.137 ns
     - 0.003 ns
     - -0.013 ns
   * - fetch loop to the window SRAM addresses
     - 3.486 ns
     - 1.645 ns
     - 2.507 ns
   * - core_clk WNS after the tree
     - -0.504 ns
     - -1.351 ns
     - see :doc:`route_rev4`

Registering both compares took the fetch loop to within 15 ps at placement.
The candidate magnitudes of revision 3 made the edge detector larger and
spread it further: its worst path crossed the control band through one
``sg13g2_a221oi_1`` with 0.116 pF of load and a 2.28 ns slew::

    _76037_/Y (sg13g2_a221oi_1)   0.116   2.282   1.842   4.459 ^
    u_edge_detect.e_fg_x[10]$_DFFE_PN0P_/D              -0.883 slack (VIOLATED)

With the edge detector of revision 2 the worst endpoints are still the E
register, 62 ps short::

    u_edge_detect.e_bg_x[6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.95    7.01   -0.06 (VIOLATED)

.. image:: images/place_rev4.png
   :width: 600

Not checked
-----------

Revision 3's tree database also put two window SRAMs on ring-entry clock
gates, because the leaf search in ``flow/cts.tcl`` walked through the gates
(``scripts/check_layout.tcl`` failed it). The search now offers only ungated
leaves. A trial of ``set_max_transition 1.0`` on revision 3 was stopped before
its placement ended, once revision 4 had placed.
