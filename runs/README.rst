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
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - decided
   * - :doc:`place_rev1_rev2`
     - ``9e300f7``, ``3ebf8e7``
     - ``3ebf8e7``
     - placement
     - -0.345, -0.322 ns
     - -9.60, -11.99 ns
     - not measured
     - not routed
     - not run
     - not recorded
     - setup repair after placement with rebuffer chains removed; lookahead tag compare and aligned-row register
   * - :doc:`cts_rev2`
     - ``3ebf8e7``
     - ``d8baae2``
     - clock tree
     - -0.504 ns
     - -22.07 ns
     - not measured
     - not routed
     - not run
     - not recorded
     - SRAM clocks on register leaves; both lookahead compares registered
   * - :doc:`place_rev3_rev4`
     - ``d8baae2``, ``9f0418e``
     - ``d8baae2``
     - placement, clock tree
     - -0.883, -0.062 ns placed
     - -36.15, -0.69 ns
     - not measured
     - not routed
     - not run
     - not recorded
     - revision 3's candidate magnitudes dropped, revision 4 kept
   * - :doc:`route_rev4`
     - ``9f0418e``
     - ``455d20e``, ``73bade3``, ``6e12b05`` with the 52% outline
     - GDS and full sign-off, three passes
     - -3.346, -1.457, -1.537 ns at sign-off
     - -247 ns (third pass)
     - -0.043 ns (third pass)
     - 0
     - third pass: six of nine groups clean, three unfinished
     - 798,115 um2 (third pass)
     - rebuffer chains removed after the tree, sizing repair at global route, hold margin 0.05 ns, vector SRAM pairs apart, the 52% outline
   * - :doc:`timing_gap`
     - ``9f0418e``
     - ``08a5b93``
     - analysis of the third pass
     - flow -0.928 ns, sign-off -1.537 ns
     - not applicable
     - flow -0.048 ns, sign-off -0.043 ns
     - not applicable
     - not applicable
     - not applicable
     - wire capacitance scaled by corner in the flow (``flow/rc.tcl``)
   * - :doc:`eco_stage`
     - ``9f0418e``, ``3fe3c39``
     - ``4211668`` to ``1509821``
     - routed-database ECO stage
     - revision 4 trial -0.93 to -0.55 ns (flow view); revision 5 in :doc:`route_rev5`
     - -90.2 to -20.1 ns (revision 4 trial)
     - -0.04 ns (revision 4 trial)
     - 0
     - router: 0 violations
     - as in :doc:`route_rev5`
     - extraction in a session of its own (DRT-1010), open nets rerouted, drivers sized and far clock sinks moved
   * - :doc:`route_rev5`
     - ``3fe3c39``
     - ``600a4b4`` (base), ``1509821`` (band threshold revision)
     - GDS and sign-off but DRC, both revisions
     - base +0.116 ns, revision -3.121 ns at sign-off
     - base 0 ns, revision as signed off in ``signoff.csv``
     - base +0.022 ns, revision +0.024 ns
     - 0
     - base: layout A clean in all nine groups, final layout's run unfinished; revision not run
     - base 859,674 um2, revision 859,766 um2
     - M stage, registered ring select, timing-driven placement, chains by clock gate, corner wire parasitics
   * - :doc:`closing_rev5`
     - ``3fe3c39``
     - ``6a2927c``, ``95d4775`` (base rebuilt from synthesis by ``make signoff``)
     - GDS, recorded and release sign-off, both revisions
     - base +0.116 ns, revision +0.120 ns (flow report on sign-off parasitics)
     - 0 ns
     - base +0.018 ns, revision +0.042 ns at fast (sign-off)
     - 0
     - base: 0 in every group and extra session; revision: 0 in every group and extra session
     - base 859,719 um2, revision 859,949 um2
     - clock buffers only where clock slew is over, SRAM inputs sized with a tenth to spare, revision's compare beside its registers and repaired in a second round
   * - :doc:`density_probe`
     - ``3fe3c39``
     - ``95d4775``
     - DRC with the kit's density rules, both revisions
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the main rules; 13 density rules fail (no fill)
     - as in :doc:`closing_rev5`
     - density left open: Activ at 29.84% can't reach 35% outside the cells; the chip's fill has to meet it
   * - :doc:`area_recovery`
     - ``3fe3c39``
     - ``9b2efca``, ``7713eee``, ``3e7b29e``, ``d5d7576``, ``8fd7742``, ``b9bcdbd`` (both revisions from an empty ``build/``)
     - tree attempts on 1.0's placement; GDS and sign-off timing of each base; at ``b9bcdbd`` both revisions' GDS and recorded sign-offs
     - ``b9bcdbd`` base +0.185 ns, revision +0.184 ns (sign-off reports, slow)
     - 0 ns
     - +0.099 ns base, +0.101 ns revision at fast (sign-off reports)
     - 0 at global route
     - ``8fd7742``: one overlap (Act.b, Cnt.b, M1.b); ``b9bcdbd``: 0 in every deck with the extra rules on both revisions, both SIGNOFF PASS recorded and at release (density apart: 13 rules fail, no fill)
     - ``b9bcdbd`` base 796,661 um2, revision 796,797 um2 (51.79% both)
     - buf_4 leaves and buf_8 trunk, buffered every 150 um; hold margin 0.02 ns; two routed-database rounds on the base that also buffer slew nets and legalize resized cells; check-tree before sign-off
   * - :doc:`metal_eco`
     - ``3fe3c39``
     - ``659b679``, ``223bff8``, ``d948c3a`` (each base from an empty ``build/``); mappings ``b06b9bb``, ``fd939ef`` and two in between
     - GDS of three bases with spare clusters and of the metal-only revision on the first and third; sign-off without DRC and the testbench groups on the first revision and on the third base and its revision
     - bases +0.201, -0.008, -0.119 ns; revision +0.084 ns on ``659b679``, -0.989 ns on ``d948c3a`` (flow report, slow)
     - base -0.12 ns, revision -4.96 ns on ``d948c3a``
     - +0.10 ns at fast (flow report)
     - 0 at global route
     - not run
     - bases 803,044, 800,900 and 804,917 um2 (52.03%, 51.95%, 52.04%)
     - spare clusters within 250 um of every register, with spare diodes; revision on metal and via layers alone; not signed off
   * - :doc:`rev6_tag_wrap`
     - ``54ce046``
     - ``cb39bfa`` (r20), ``204f215`` (r21, and r22 from an empty ``build/``), revision scripts ``32bd9d0`` to ``8705475``
     - GDS and recorded sign-off of both revisions; the revision laid out four more times, signed off at ``8705475``
     - base +0.147 ns at sign-off; revision +0.126 ns at sign-off
     - 0
     - base +0.102 ns at sign-off
     - 0 at global route
     - 0 in every deck (both)
     - 797,358 um2 (51.81%)
     - tags cleared at every decision; reset nets kept from gpl rebuffering; far gated registers grouped; diodes left out of the clock sink count; header term of the revision built by construction; both signed off

Figures at placement and after the tree are from ``make report`` on
placement parasitics with ideal or propagated clocks. Routed figures are from
OpenRCX parasitics (``make report STAGE=6_final``) or from sign-off.
