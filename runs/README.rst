Run records
===========

Each record gives the cause of a run, its figures from the reports and what it
changed. ``fetch_loop.csv`` holds the fetch loop's slack for each RTL revision
and stage, and ``signoff.csv`` the figures of the last recorded sign-off.

.. list-table::
   :header-rows: 1

   * - record
     - RTL
     - flow
     - stage reached
     - core_clk WNS
     - decided
   * - :doc:`place_rev1_rev2`
     - ``9e300f7``, ``3ebf8e7``
     - ``3ebf8e7``
     - placement
     - -0.345, -0.322 ns
     - setup repair after placement with rebuffer chains removed; lookahead tag compare and aligned-row register
   * - :doc:`cts_rev2`
     - ``3ebf8e7``
     - ``d8baae2``
     - clock tree
     - -0.504 ns
     - SRAM clocks on register leaves; both lookahead compares registered
   * - :doc:`place_rev3_rev4`
     - ``d8baae2``, ``9f0418e``
     - ``d8baae2``
     - placement, clock tree
     - -0.883, -0.062 ns placed
     - revision 3's candidate magnitudes dropped, revision 4 kept
   * - :doc:`route_rev4`
     - ``9f0418e``
     - ``455d20e``, ``73bade3``, ``6e12b05`` with the 52% outline
     - GDS and full sign-off, three passes
     - -3.346, -1.457, -1.537 ns at sign-off
     - rebuffer chains removed after the tree, sizing repair at global route, hold margin 0.05 ns, vector SRAM pairs apart, the 52% outline

Figures at placement and after the tree are from ``make report`` on
placement parasitics with ideal or propagated clocks. Routed figures are from
OpenRCX parasitics (``make report STAGE=6_final``) or from sign-off.
