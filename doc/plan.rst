Anguilla-OCC specification
==========================

Anguilla-OCC is the occlusion classifier of a 1080p frame-rate converter. The
motion estimator sends one vector per 8x8 block, a picture of 240 x 135
blocks. The block finds blocks where the vector field breaks, sizes the band
of covered or uncovered background at the current interpolation phase, and
for band blocks compares luma of the previous and next input frames to choose
each band pixel's source. It is built flat, as one level ``anguilla_occ``, in
IHP SG13G2 at 133 MHz. The ports, packet formats and results are in
:doc:`interface`. This document gives the function, the pipeline with its
exact timing, the memories, the clocks and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - function
   * - ``occ_vec_ingress``
     - two-entry skid buffer on the vector stream, beat decode, column and row counters, frame open and close
   * - ``occ_config``
     - the configuration register loaded by each packet
   * - ``occ_vec_rows``
     - four row slots (one ``occ_sram_256x32`` each) with their descriptors, the row reader and the vector read pointer
   * - ``occ_edge_detect``
     - 3x3 neighbourhood, discontinuity along four axes, edge normal, foreground and background vectors, projection of their difference onto the normal
   * - ``occ_band_sizer``
     - class, band width, displacements, window coordinates and start rows
   * - ``occ_fetch_ctrl``
     - 2 x 16 window tags, tag compare, victim choice, stall, window SRAM addressing, request issue, fill sequencing
   * - ``occ_win_store``
     - four ``occ_sram_256x64``: previous and next frame, left and right halves
   * - ``occ_win_align``
     - row capture at the SRAM pins, a six-row ring for each frame, alignment of each row to the lanes, the lanes
   * - ``occ_match_lane``
     - two pixel columns: row by row, the absolute differences along both vectors summed over three rows, and the source choice; ``LANES`` = 4 copies
   * - ``occ_result``
     - four-entry in-order result queue and the output register
   * - ``occ_pass_through``
     - two ``mem_clk`` register stages on the 144-bit bus
   * - ``occ_sram_256x32``, ``occ_sram_256x64``, ``occ_clock_gate``, ``occ_reset_sync``
     - wrappers of the kit's SRAMs, its clock gate ``sg13g2_slgcp_1`` and the two-stage reset synchronizer

Classification
--------------

Neighbourhood
~~~~~~~~~~~~~

Block ``(r, c)`` is classified from the 3x3 vectors around it. A neighbour
outside the picture (above row 0 of the frame, below its last row, left of
column 0, right of column 239) takes the centre block's vector and error, and
no SRAM is read for it.

Edge
~~~~

Each of four axes pairs two opposite neighbours ``a`` and ``b``:

.. list-table::
   :header-rows: 1

   * - axis
     - ``a``
     - ``b``
     - normal when ``a`` is foreground
     - normal when ``b`` is foreground
   * - horizontal
     - W
     - E
     - 0 (E)
     - 4 (W)
   * - vertical
     - N
     - S
     - 6 (S)
     - 2 (N)
   * - diagonal
     - NW
     - SE
     - 7 (SE)
     - 3 (NW)
   * - anti-diagonal
     - NE
     - SW
     - 5 (SW)
     - 1 (NE)

The difference of an axis is ``|vx_a - vx_b| + |vy_a - vy_b|``. The axis with
the largest difference is chosen; on a tie the earlier axis in the table wins.
The block has an edge when that difference is greater than
``edge_threshold``. The foreground side is the one with the smaller ``err``,
since background next to an occlusion matches badly; on equal errors it is
``a``. The normal points from the foreground side to the background side.

Band
~~~~

With ``(nx, ny)`` the normal's components and ``d = v_fg - v_bg`` taken per
component, the projection is ``p = nx dx + ny dy`` for normals 0, 2, 4 and 6.
For the diagonal normals it is ``(3 (nx dx + ny dy)) >>> 2``, an arithmetic
shift, which approximates the division by the square root of two.

A positive ``p`` means that the foreground moves towards the background and
covers it, a negative ``p`` that it uncovers it. The band width in pixels is

``width = min(63, (|p| k) >> 6)``, with ``k = 16 - phase`` when covering and
``k = phase`` when uncovering.

The class is 0 without an edge, 1 with an edge whose width is 0, and 2
(covering) or 3 (uncovering) otherwise. Only classes 2 and 3 are band blocks.

Band pixels lie on the background side of a line through the block's centre.
Pixel ``(px, py)`` of the block is a band pixel when
``0 < nx (2 px - 7) + ny (2 py - 7) <= 2 width``.

Windows and patches
~~~~~~~~~~~~~~~~~~~

For each of the two vectors ``v`` (foreground and background) the block's
pixel ``(0, 0)``, at ``(8c, 8r)`` in the picture, moves to

- ``Pprev = (8c, 8r) - ((phase v + 32) >>> 6)`` in the previous frame,
- ``Pnext = (8c, 8r) + (((16 - phase) v + 32) >>> 6)`` in the next frame,

per component, with arithmetic shifts. Each frame uses one aligned window,
the one that holds its anchor, the foreground patch's centre
``A = P_fg + (4, 4)``: ``tx = clamp(A.x, 0, 1919) >> 4`` and
``ty = clamp(A.y, 0, 1079) >> 4``. In window coordinates
``X_v = P_v.x - 16 tx`` and ``Y_v = P_v.y - 16 ty``.

The vertical reach of a frame is 5 rows. The background row offset is first
clamped to it: ``Y_bg = clamp(Y_bg, Y_fg - 5, Y_fg + 5)``. Window pixels are
then read with clamped coordinates: the patch pixel ``(dx, dy)`` of band pixel
``(px, py)`` along ``v`` is window pixel
``(clamp(X_v + px + dx, 0, 15), clamp(Y_v + py + dy, 0, 15))``, for ``dx`` and
``dy`` from -1 to 1.

Aligned windows let consecutive band blocks along an edge share a window: two
blocks whose anchors lie in the same 16-pixel column of windows hit on the
second. The price is the clamp. A patch that reaches beyond its window is
matched on its clamped edge pixels, and so is a background patch more than
5 rows from the foreground patch. Both are limitations of the function, shared
by the reference model.

Source choice
~~~~~~~~~~~~~

For each band pixel and each vector, the SAD is the sum over the 3x3 patch of
``|prev - next|``, previous-frame pixels read along the vector from the
previous window and next-frame pixels from the next window. The mask bit is 1
when ``SAD_fg <= SAD_bg``, so the pixel follows the foreground vector.

Pipeline and timing
-------------------

Every cycle number below is a ``core_clk`` cycle. An action "in cycle t" uses
the register values that hold during cycle t, and its result is stored at the
edge that ends cycle t. The reference model follows this schedule exactly, and
the fetch request and result traces of the RTL must match it cycle for cycle.

Ingress
~~~~~~~

The skid buffer holds up to two beats. ``vec_ready`` is high in a cycle when
the buffer held fewer than two beats at its start. An accepted beat is in the
buffer from the next cycle.

In each cycle the head beat is taken from the buffer when it is a
configuration packet, when it is dropped (an unknown kind, no frame open, or
the frame's rows complete), or when it is a vector beat and the fill slot is
free. A vector beat is written to the fill slot's SRAM at column ``column`` in
the cycle it is taken. Taking the 240th beat of a row also commits the row: its
descriptor becomes valid at the end of that cycle, with the frame's
configuration, the row number, and the flags ``first`` (row 0) and ``last``
(row ``height - 1``). The fill slot then moves to the next of the four slots
modulo 4. A packet taken in a cycle loads the configuration, discards any
partial row and marks the frame's newest committed row ``last``, at the end of
that cycle.

A slot is free when its descriptor is not valid. The reader releases slots.

Row reader
~~~~~~~~~~

The reader works on the head slot, which starts at slot 0 after reset. A row is
ready when its descriptor is valid and it is ``last`` or the next slot's
descriptor is valid. The rows above and below are in the previous and next
slots, and are not read for a ``first`` or ``last`` row.

Each block takes four reader phases, one a cycle while the front end is
enabled:

.. list-table::
   :header-rows: 1

   * - phase
     - SRAM reads (rows above, centre, below)
     - captured at the end of the phase
   * - 0
     - column ``c - 1``, unless ``c = 0``
     -
   * - 1
     - column ``c``
     - the words of phase 0
   * - 2
     - column ``c + 1``, unless ``c = 239``
     - the words of phase 1
   * - 3
     -
     - the words of phase 2

When the reader is idle in an enabled cycle and the head row is ready, that
cycle is phase 0 of column 0. Phase 0 of column ``c + 1`` follows phase 3 of
column ``c``. Phase 3 of column 239 ends the row: at the end of that cycle the
slot above is released unless the row is ``first``, the row's own slot is
released if it is ``last``, the head moves to the next slot, and the reader is
idle.

Front end and stall
~~~~~~~~~~~~~~~~~~~

After phase 3 the neighbourhood moves through four registers, the
neighbourhood magnitudes (M), edge detect (E), band sizer (B) and the decision
register (D), one step in each enabled cycle. For each axis M holds the
component magnitudes, the two vectors ordered by match error with the side
bit, and the projection of their difference onto the normal, which does not
depend on the side because the normal turns with it. E makes the comparisons,
picks the axis and selects its vectors, normal and projection. With phase 0 in
cycle ``t`` and no stall, the block is in D in cycle ``t + 8``.

A block that waits in N takes its east column straight from the vector pin
flops, so it relies on the vector SRAMs holding their outputs through cycles
without a read, as the SRAM's no-operation cycle does.

The front end, from the reader's phase to D, is enabled in a cycle unless D
holds a block that the decision does not take in that cycle. A disabled cycle
changes no front-end register and issues no vector SRAM read. This stall holds
the registers through their enables and never drives a clock gate, and the
ingress is outside it.

Fetch decision
~~~~~~~~~~~~~~

Each of the two window SRAM pairs (previous frame, next frame) has 16 slots
with a tag each: a valid bit, the input frame number, ``ty`` and ``tx``. A
victim pointer per pair starts at 0.

In a cycle when D holds a block, the decision waits if a pass is in its cycles
1 to 15, a request is pending, a fill is running, or the result queue holds
four entries. Otherwise it decides in that cycle:

- If no block has been decided since reset, or the block's ``luma_frame``
  differs from that of the previous decision, every tag is treated as invalid
  in this cycle, and at its end all tags are cleared and both victim pointers
  return to 0. Blocks of every class count, because the 4-bit frame number in
  a tag names a new picture 16 input frames later, and only the clear keeps an
  old tag from matching it.
- A block of class 0 or 1 is taken and enters the result queue complete.
- A band block whose two windows hit (previous window ``(luma_frame, ty, tx)``
  in the previous pair, next window ``(luma_frame + 1, ty, tx)`` in the next
  pair) is taken. Its pass starts in this cycle, and it enters the result
  queue waiting for its mask.
- A band block with a miss is not taken. The request is for the previous
  window if it misses, else for the next window, into the pair's victim slot.

This decision is the block's one-cycle loop: from the tags it decides hit,
victim and stall, drives the four window SRAM addresses for the pass's first
row, and sets whether the front end, with the vector read pointer, moves on.
Consecutive band blocks that hit start their passes 16 cycles apart with no
bubble.

The tag compare is kept out of this loop. In every cycle each tag's next
state (cleared, written by a fill, or unchanged) is compared with both the
keys of the block in D and those of the block in B, and both results are
registered, with the front-end enable beside them. In the decision cycle that
registered enable selects, for each tag, the result for the block now in D,
and the hit is an OR over the selected bits. This equals the compare of the
current tags with the current keys in every cycle after reset. The
frame-change condition is registered the same way.

Fill
~~~~

``fetch_req_valid`` is high from the cycle after the miss until the request is
transferred in cycle ``a``. ``fetch_rsp_ready`` is high from cycle ``a + 1``
until the 32nd beat is taken. Beat ``b``, taken in cycle ``u_b``, is written in
cycle ``u_b + 1`` to row ``b >> 1`` of the victim slot, in the left SRAM for
even ``b`` and the right one for odd ``b``. The tag is written, and the victim
pointer moves on, in cycle ``u_31 + 1``. The decision is free again in cycle
``u_31 + 2``, when it decides the same block anew.

Pass and lanes
~~~~~~~~~~~~~~

A pass reads, in its cycle ``k`` from 0 to 15, row ``clamp(m + k, 0, 15)`` of
the block's slot in both SRAMs of each pair, with the pair's own start row
``m = min(Y_fg, Y_bg) - 1``, taken after the reach clamp. Rows outside the
window repeat its edge row, so row offset ``Y_v + py + dy`` of any patch
pixel, counted from ``m``, lies between ``py`` and ``py + 7``. That bound is
what lets a short ring of rows serve band blocks back to back.

Read data are captured beside the SRAM pins at the end of cycle ``k + 1`` and
written to entry ``k mod 6`` of the frame's row ring at the end of cycle
``k + 2``. The ring holds six rows of 128 bits for each frame.

The SADs are built one window row at a time. Each patch stream (previous and
next frame, foreground and background vector) reads, in pass cycle ``8 + r``
for ``r`` from 0 to 9, its ring entry for row offset ``y_v + r - 1``, where
``y_v = Y_v - m`` lies between 1 and 6, and aligns the ten clamped columns from
``X_v - 1``. The selected ring entry is registered in the read cycle, its ten
columns are aligned and registered in the next, and the lanes work on them in
the cycle after, because the ring select, the shift and the subtraction do not
fit in one cycle. Each of the four lanes serves two pixel columns. For each of
its pixels and both vectors it forms the row's three absolute differences in
one cycle and adds them to the two rows before in the next, so pixel row
``py`` is complete in pass cycle ``13 + py``, three cycles after row offset
``py + 2`` has been read.

Position ``p`` is written at the end of cycle ``p + 2`` and read in cycle
``p + 9 - y_v``, between ``p + 3`` and ``p + 8``. Position ``p + 6`` lands in
the same entry at the end of cycle ``p + 8``, so six entries are enough. The
next pass, which starts in cycle 16 at the earliest, writes its first row at
the end of its cycle 2, after this pass's last read in cycle 17.

The mask is written to the block's result queue entry at the end of pass
cycle 21 and the entry is complete from pass cycle 30. The eight cycles between
are margin for the lane pipeline and are not used by the RTL.

Results
~~~~~~~

The result queue holds four entries in block order. An entry taken in
decision cycle ``t`` is in the queue from ``t + 1``. A band entry is complete
from pass cycle 30. The output register loads the head entry at the end of a
cycle in which the head is complete and the output register is empty or its
result is being taken. So a non-band block decided in cycle ``t`` can be
transferred from cycle ``t + 2``, and a band block whose pass starts in cycle
``t`` from cycle ``t + 31``.

Throughput
----------

The converter makes three interpolated frames from each pair of 60 Hz input
frames, so the block classifies 180 frames of 32,400 blocks a second, 22.8
cycles a block at 133 MHz. A block outside a band takes 4 cycles, the reader's
four phases. A band block that hits takes 16, its pass. A miss delays the pass by ``34 + L``
cycles: the request is transferred in the cycle after the decision, its 32
beats follow from ``L`` cycles after that, and the decision comes two cycles
after the last beat.

With aligned windows, consecutive band blocks along an edge with one vector
pair share each frame's window every second block, so a band block misses
about once on average, half the time in each frame. With a quarter of the
blocks in bands the mean is ``0.75 x 4 + 0.25 x (16 + 34 + L)`` or
``15.5 + L / 4`` cycles, within 22.8 for ``L`` up to 29. The sustained
workload uses ``L = 16`` and prints the measured figure; a run of the bench
records it.

``LANES`` is 4. Each frame's pair of SRAMs gives one window row a cycle, so the
pass takes 16 cycles whatever the lane count, and more lanes would not shorten
it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_vec_row0`` to ``u_vec_row3``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - one row slot each, 240 words used
   * - ``u_win_prev_lo``, ``u_win_prev_hi``, ``u_win_next_lo``, ``u_win_next_hi``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 16 window slots x 16 rows of 8 pixels; address ``{slot, row}``

The wrappers tie the BIST inputs low, the bit masks high and ``A_DLY`` high.
Read data appear 5.15 ns after the SRAM clock at the slow corner before
derating, so every ``A_DOUT`` bit is captured by a flop beside its pin with no
logic in between. Address pins have negative setup, which the fetch loop uses.
Their hold (about 0.9 ns at slow on ``A_ADDR`` and 1.0 ns on ``A_DIN``) is met
by delay on the short branches ahead of the address multiplexer and at each
data input, never on the loop's own net.

Clocks, resets and test
-----------------------

``core_clk`` (7.518 ns) clocks everything but the pass-through, and ``mem_clk``
(6.666 ns) clocks only the pass-through. They are asynchronous, and no signal
crosses between them. Each reset is released through ``occ_reset_sync``, which
``test_mode`` bypasses.

Clock gates (``occ_clock_gate`` around ``sg13g2_slgcp_1``) clock each ring
entry only in the cycle it is written and stop the lanes outside passes. Their enables come from registers, and
their test enable is ``scan_en | test_mode``. The stall never drives a clock
gate.

Scan replaces every flop. Eight chains run on ``core_clk`` and one on
``mem_clk``; no chain mixes clocks or ends on a synchronizer's first stage.
The ``shift`` mode runs both clocks at 40 ns with ``scan_en`` and
``test_mode`` at 1.

Floorplan
---------

The floorplan is a rectangle of 1.6:1, long side east-west, at 52%
utilization (cell and macro area over the core). The macros take 0.571 mm2.
The first estimate, about 7,300 scan flops and 24,000 other cells, gives about
0.72 mm2 of cells at synthesis and 0.83 mm2 routed, so the core is about
2.7 mm2, or about 2,080 x 1,300 um. The figures are redone from each
synthesis in :doc:`floorplan`.

The bands from south to north follow the data flow:

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - pass-through corridor
     - about 130
     - ``pass_in`` on the west edge, stage 1 at a third of the width, stage 2 at two thirds, ``pass_out`` on the east edge
   * - previous-frame SRAM row
     - 119
     - ``u_win_prev_lo`` flush west, a gap of about 80 um, ``u_win_prev_hi``; pins face north (MX)
   * - window channel
     - about 400
     - pin capture, row rings, alignment, lanes; ``fetch_rsp``, ``core_clk`` and ``core_rst_n`` on the west edge
   * - next-frame SRAM row
     - 119
     - ``u_win_next_lo`` and ``u_win_next_hi``; pins face south (R0)
   * - control band
     - about 400
     - fetch controller above the gap between the window halves, band sizer, edge detector, configuration; ``fetch_req`` and test pins on the west edge
   * - vector SRAM row
     - 119
     - four vector SRAMs flush with the north edge, pins facing south, a gap of about 190 um in the middle for the ``vec`` pins

The column east of the window SRAMs holds the result queue, with the ``res``
pins on the east edge at channel height. The fetch loop runs from the control
band down through the gap between the window halves, so the bus corridor never
crosses it.

Band threshold revision
-----------------------

The band threshold revision (``anguilla_occ_eco``) adds the 3-bit
``band_threshold`` and classifies band blocks narrower than it without
windows. What it shows at the ports, including each result, is in
:doc:`interface`. It waits for picture-quality approval, so the base ships
without it and both revisions are delivered. The base RTL, testbench and flow
stay as they are, and the revision is a patch on a copy of them.

The base keeps room for it. The packet field is already decoded, and
``occ_config`` already holds the register, which synthesis removes from the
base because nothing reads it. The fetch loop keeps margin for one more term,
the clock leaves that serve ``occ_config`` and ``occ_fetch_ctrl`` have at most
six sinks, and spare cells (six scan flops and 22 gates) sit beside each of
the two units.

Logic
~~~~~

The revision changes three files:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - change
   * - ``occ_fetch_ctrl``
     - ``narrow_band = d_width < band_threshold`` clears ``band_block``, the band term of the decision, and ``d_complete = ~band_block`` leaves for the result queue
   * - ``occ_result``
     - an entry is complete at the push when ``push_complete`` (``d_complete``) is high, in place of when its class is 0 or 1
   * - ``anguilla_occ``
     - the threshold and ``d_width`` go to ``occ_fetch_ctrl``, and ``d_complete`` to ``occ_result``; the top's ports do not change

Both operands of the compare come from registers, so it settles beside the
tag selection and adds one gate to the loop's band term. With ``band_block``
low the decision takes the block as it takes a block of class 0 or 1, so the
window read, the request and the pass start drop out with no further change.
The decision still counts for the tag clear, as every decision does. The new
logic is the three flops of the threshold and about a dozen gates. Result bit
91 stays 0. A flag there would need a flop in each of the four queue entries
and in the output register, in the east column, where the base has no spare
cells.

A narrow band block takes 4 cycles, as a block outside a band does. On the
sustained workload with a threshold of 4, 321 of its 816 band blocks are
narrow, the fetches fall from 906 to 682, and a block takes 16.13 cycles
instead of 20.58.

Layout change
~~~~~~~~~~~~~

The revision is made on the frozen routed base. SRAM placement, pins, grid,
clock tree and pass-through flops stay, and at most 400 cells are added or
moved. ``make eco-layout`` runs two rounds of the routed-database stage
(``flow/eco.tcl``) on the base's final database.

The first round (variant ``eco_edit``, ``ECO_REPAIR=0``) sources
``eco/band_threshold.tcl``. The threshold register takes three spare scan
flops beside ``occ_config``, renamed to the register's synthesized names, so
it keeps their clock leaves and their places on a scan chain. Each bit holds
through a spare multiplexer and loads payload bits 24 to 26 on the packet
load, which the script traces from the register bits of ``luma_frame``. The
compare and the gating of the band class take spare gates of both units.
Those spares stand at the centre of each unit's flops, far from the decision
registers ``d_width`` and ``d_class``, so the script moves the compare's gates
beside ``d_width`` and the gating AND beside ``d_class``, and adds a buffer
beside each threshold flop that drives the compare alone. Every use of the
band class except the D register's own hold path moves to the gated class; a
gate that feeds both is copied, and the copy takes the other sinks. Synthesis
folds each result entry's write enable and the class that it stores into
shared gates, so the result headers' bit 17 moves with the decision and then
takes the class back: a narrow band is decided as a block without a band and
is pushed whenever ``decide`` holds, so each entry's bit 17 ORs in
``class & narrow & decide & tail == entry``, from 18 new gates and buffers
beside the fetch registers and the result's tail. The gating AND, the last compare gate
and the buffers copied on the class net are sized up. Every other cell is
locked while the moved and new cells are legalized.

The first round times the new nets without wires, so the second round
(variant ``eco``, ``ECO_REPAIR=timing``) reads the first round's extraction
and repairs setup and hold again. In both rounds setup is repaired by sizing
and pin swaps and hold by buffers, every unchanged cell is locked during
legalization, and only the nets of changed cells and any net left open are
routed again. Neither round moves a clock sink or sizes the base's drivers
for slew and capacitance, so the clock tree stays as in the base. The result
must be proved equivalent to the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - command
     - what it does
   * - ``make eco-apply``
     - copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` to ``build/eco`` and applies ``eco/rtl.patch``
   * - ``make eco-model-test``
     - runs the model's self-checks on the copy and checks every case folder against the revision's model
   * - ``make eco-bench``
     - runs the testbench, coverage and mutants on the patched RTL through ``signoff/anguilla_occ_eco.toml``
   * - ``make eco-synth``
     - synthesizes the patched RTL with the base settings in flow variant ``eco``, the reference netlist for equivalence

``signoff/anguilla_occ_eco.toml`` holds the revision to the base's limits,
keeps ports, pins, outline and clock tree against the base's final database
with the three renamed spare flops excepted, and bounds
``cells_added + cells_moved`` at 400.

RTL freeze
----------

The RTL is frozen at revision 5. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit.

Revision 5 changed three paths that sign-off and the flow's global route
reported as structural (run records ``runs/route_rev4.rst`` and
``runs/route_rev5.rst``):

- The ring select to the aligned-row register missed by 1.537 ns at
  sign-off. The ring entry is now selected by a registered one-hot slot,
  copied for every two pixel columns, and registered, and the column shift
  works from that register and a shift amount registered at lane load.
- The vector pin flops to the E register missed by 1.58 ns at global route
  once the read captures stood at the vector SRAM pins. The M stage now
  registers the magnitudes, the ordered vectors and the projections.
- The projection and band factor missed by 0.77 ns at global route. The
  projection is formed per axis in M, so B starts from it.

Each ring entry also got a clock gate per frame half, for the clock slew
behind the single gate of revision 4.

The outline was set for revision 4 at 52% utilization: a core of 2,054.40 x
1,285.20 um (4,280 sites, 340 rows) in a die of 2,085.12 x 1,315.44 um. It
stays for revision 5, whose 1,068 added flops raise the utilization (see
``doc/floorplan.rst``).
