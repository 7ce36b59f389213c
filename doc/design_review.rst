Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second set of cases came from a later reading of
the plan, and rows 20 to 24 from a review of revision 5's pipeline change
against the plan. Each finding below gives the failing case, its severity, the fix now
in :doc:`plan` and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A core reset after 10 of 32 return beats; with untagged returns the other 22 beats would fill the next window and offset every later one.
     - serious
     - The responder is on ``core_clk`` and ``core_rst_n``, so no beat of a request accepted before a reset arrives after it. :doc:`integration` states it.
     - ``reset_core`` (resets after 0, 10 and 31 beats, then a request at the first cycle allowed)
   * - 2
     - Frame N+1's packet arrives while rows 132 to 134 of frame N are still being classified, so a single configuration set would change their phase.
     - serious
     - Every row slot keeps its own frame's configuration, and phase and thresholds travel with each block. Vector beats are dropped after a core reset until a packet arrives.
     - ``frames`` (back-to-back frames with other phases, a frame one row short and one row long), ``reset_core``
   * - 3
     - At phase 1/2 with vectors (+16, 0) and (0, 0) px the two patches need 18 columns, more than a 16x16 window.
     - serious
     - The window is the aligned one that holds the foreground anchor. Patch pixels beyond it are clamped, and the background patch is clamped to within 5 rows of the foreground patch. The model shares the rule, and the limitation is stated in the plan.
     - ``reach`` (inside, at and beyond the reach, windows at picture borders)
   * - 4
     - The stall, the loop's last output, would need about 1 ns of setup at a clock gate's enable, and a ready that was already high could push a beat into a stopped register.
     - serious
     - The stall acts only through D-input enables. Clock gate enables come from registers, and the ingress is outside the stall.
     - fetch loop slack per revision in ``runs/fetch_loop.csv``; ``backpressure``
   * - 5
     - The clock leaves are built with 8 sinks, so the revision's three new flops would need a new leaf buffer in a frozen tree.
     - serious
     - Leaves serving ``occ_config`` and ``occ_fetch_ctrl`` are built with at most 6 sinks (the tree's dummy load is removed from them), with six spare scan flops and 22 spare gates beside each unit.
     - ``scripts/check_layout.tcl`` clock-tree checks on the tree database, run record ``runs/route_rev4.rst``
   * - 6
     - Two hitting band blocks back to back: the lanes still need block A's rows while block B's pass has begun.
     - serious
     - The pass reads from the block's start row, with edge rows repeated, so every patch row lies within seven positions of its pixel row. The lanes build the SADs row by row from a six-row ring for each frame, which the derivation in :doc:`plan` shows is enough for passes 16 cycles apart. A full copy of each window was tried first and synthesized to about 44,000 cells for the alignment alone.
     - ``backtoback`` (largest vertical spread)
   * - 7
     - A miss costs the responder latency as well as 32 beats, and the throughput claim named no latency.
     - serious
     - The responder latency assumed is stated (at most 29 cycles for 22.8 cycles a block with one miss a band block), and the workload uses 16.
     - ``workload`` (``FIGURE cycles_per_block``)
   * - 8
     - ``core_clk`` and ``core_rst_n`` in the middle of the west edge would face a flush window SRAM.
     - serious
     - Both pins are on the west edge of the window channel beside ``fetch_rsp``. The floorplan lists the blocked stretches.
     - flow run ``floorplan`` and ``scripts/check_floorplan.tcl`` (pin sides)
   * - 9
     - Non-band blocks after a band block would finish before its mask.
     - minor
     - A four-entry in-order queue, entered at the decision.
     - ``workload``, ``backpressure``
   * - 10
     - More than four lanes cannot shorten the 16-row pass.
     - minor
     - ``LANES`` is 4.
     - trial synthesis cell count in :doc:`floorplan`
   * - 11
     - Column 239 would read address 240 and row 0 the previous frame's last row.
     - minor
     - Neighbours outside the picture take the centre vector, with no SRAM read.
     - ``edges`` (borders), four-state check ``scripts/xcheck.sh``
   * - 12
     - A pass-through word in the first cycle after ``mem_rst_n`` is released is lost.
     - minor
     - The interface states that ``pass_in`` carries no word during reset or in the two cycles after release.
     - ``reset_mem``
   * - 13
     - Hold repair on the SRAM address pins could pad the loop's net.
     - minor
     - Hold padding goes ahead of the address multiplexer and at each data input. The tree's setup repair laid a chain of 45 single buffers into the loop ahead of the address select, so rebuffer chains are removed after each repair and the loop is repaired by sizing.
     - fetch loop slack per stage in ``runs/fetch_loop.csv``, run record ``runs/route_rev4.rst``
   * - 14
     - Budget lines missing: loop wire to the far address pins, SRAM read margin, pass-through segments, corridor height for 144 pins.
     - minor
     - The plan and :doc:`floorplan` give the figures, with a 130 um corridor.
     - flow run ``place``
   * - 15
     - A core sized from synthesis would land near 56% after the tree and repair.
     - minor
     - The core is sized from the routed-area estimate.
     - ``scripts/check_floorplan.tcl`` (utilization)
   * - 16
     - Tags cleared when frame N+1's first block enters the edge detector; a later band block of frame N then fills windows of the old frame pair that frame N+1 can hit.
     - serious
     - Every tag carries its input frame number, and the tags are cleared at any decision whose ``luma_frame`` differs from that of the block decided before it, whatever the block's class, after all older fills. Because the number repeats every 16 input frames, frames without band blocks must clear too.
     - ``tagclear``, ``wrap``, ``eco_wrap``
   * - 17
     - Neighbouring band blocks can never share a window placed around each block, so every band block misses in both frames, 23 + L/2 cycles a block.
     - serious
     - Windows are aligned 16x16 tiles chosen by the foreground anchor, so consecutive blocks along an edge share each frame's window every second block, at the price of the clamp in finding 3.
     - ``workload`` (misses per band block printed by the model)
   * - 18
     - A request could not say which input frame it wants, so a responder cannot tell frames apart around an input frame change.
     - serious
     - The packet carries ``luma_frame``, each block carries it, and the request address holds the frame number.
     - ``frames``, ``tagclear``
   * - 19
     - A packet that closes a frame early, followed by a second packet, would give the first frame's rows the second packet's settings and take the next row as the next of the old frame.
     - serious
     - Each row keeps its configuration and ``first`` and ``last`` flags. A packet discards the partial row and marks the newest committed row ``last``. The reader follows the flags, not the height.
     - ``frames``
   * - 20
     - Revision 5 (M stage, registered ring select, projection per axis) adds 1,068 flops, so the outline sized for revision 4 at 52% no longer gives 52%.
     - minor
     - The outline stays, as the limits hold it. :doc:`floorplan` gives revision 5's utilization in it.
     - ``scripts/check_layout.tcl`` (utilization)
   * - 21
     - With one more front-end stage, N holds the next block while D waits. A ``m_valid`` that ignored the stall takes that block twice (``stall``, ``workload`` and ``backtoback`` fail at cycle 9697 with the mutant).
     - minor
     - :doc:`model` says which registers must hold. ``m_valid`` is loaded only with the front-end enable.
     - ``stall``, ``workload``, ``backtoback``
   * - 22
     - A block waiting in N takes its east column straight from the vector pin flops, so it relies on the SRAM outputs holding through cycles without a read.
     - minor
     - The plan states it. The kit's SRAM model and timing diagram hold the outputs in a no-operation cycle.
     - ``stall`` (185,475 stalled cycles with a block in N over the twelve cases)
   * - 23
     - The projection is taken per axis in M, before the side is known. It must equal revision 4's projection of the chosen foreground minus background onto the chosen normal.
     - serious
     - For every axis the normal turns with the side, so the projection does not depend on it. Checked bit-exact over every horizontal and vertical pair of 11-bit components and 4 million random diagonal vectors, and against revision 4's detector over 233,509 edges with stalls.
     - ``edges``, ``random``, ``workload``
   * - 24
     - The plan put pixel row ``py`` complete in pass cycle ``11 + py`` for revision 4, a cycle early, and revision 5 adds a cycle.
     - minor
     - The plan gives ``13 + py`` and the mask write in pass cycle 21.
     - ``bottom`` (every start row), ``backtoback``
