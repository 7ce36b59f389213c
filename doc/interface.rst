Interface
=========

Anguilla-OCC receives rows of 8x8-block motion vectors, classifies occlusion
at vector edges and returns one 96-bit result per block, in block order. For
blocks inside a covering or uncovering band it fetches 16x16 luma windows of
the previous and the next input frame and picks each band pixel's source by
luma matching. A 144-bit memory read-return bus crosses the block on its own
clock.

Every handshake is valid/ready. A transfer happens at a rising edge of the
interface's clock where both valid and ready are high. An input valid may fall
again before its transfer. Every valid and every ready output is driven
straight from a flip-flop. While the logic behind a port is in reset, its
ready and valid outputs are low.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - port
     - dir
     - clock
     - side
     - function
   * - ``core_clk``
     - in
     -
     - west
     - core clock, 133 MHz (7.518 ns)
   * - ``core_rst_n``
     - in
     - async
     - west
     - core reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``mem_clk``
     - in
     -
     - west
     - pass-through clock, 150 MHz (6.666 ns), asynchronous to ``core_clk``
   * - ``mem_rst_n``
     - in
     - async
     - west
     - pass-through reset, active low, released through a two-stage synchronizer
   * - ``vec_valid``
     - in
     - core_clk
     - north
     - vector stream beat valid
   * - ``vec_ready``
     - out
     - core_clk
     - north
     - vector stream ready
   * - ``vec_data[35:0]``
     - in
     - core_clk
     - north
     - vector stream beat (see `Vector stream`_)
   * - ``fetch_req_valid``
     - out
     - core_clk
     - west
     - window request valid
   * - ``fetch_req_ready``
     - in
     - core_clk
     - west
     - window request ready
   * - ``fetch_req_addr[23:0]``
     - out
     - core_clk
     - west
     - window address (see `Window requests and returns`_)
   * - ``fetch_rsp_valid``
     - in
     - core_clk
     - west
     - window return beat valid
   * - ``fetch_rsp_ready``
     - out
     - core_clk
     - west
     - window return ready
   * - ``fetch_rsp_data[63:0]``
     - in
     - core_clk
     - west
     - eight luma pixels
   * - ``res_valid``
     - out
     - core_clk
     - east
     - result valid
   * - ``res_ready``
     - in
     - core_clk
     - east
     - result ready
   * - ``res_data[95:0]``
     - out
     - core_clk
     - east
     - block result (see `Results`_)
   * - ``pass_in[143:0]``
     - in
     - mem_clk
     - west
     - memory read-return bus from the memory controller
   * - ``pass_out[143:0]``
     - out
     - mem_clk
     - east
     - the same bus towards the interpolator, two ``mem_clk`` cycles later
   * - ``test_mode``
     - in
     - static
     - west
     - 1 in test, bypasses both reset synchronizers
   * - ``scan_en``
     - in
     - both
     - west
     - scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - core_clk
     - west
     - the eight ``core_clk`` scan chains
   * - ``scan_mem_in``, ``scan_mem_out``
     - in, out
     - mem_clk
     - west
     - the ``mem_clk`` scan chain

In functional mode ``test_mode`` and ``scan_en`` are 0. The scan outputs are
tied low in the RTL and connected to the chains in the layout.

Vector stream
-------------

Each beat carries a 4-bit kind and a 32-bit payload.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[35:32]``
     - kind: 0 vector, 1 configuration, others are dropped
   * - ``[31:0]``
     - payload

A vector beat holds one block's vector. Components are signed two's complement
in quarter pixels, with x growing east and y growing south.

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
   * - ``[10:0]``
     - ``vx``, horizontal component
   * - ``[21:11]``
     - ``vy``, vertical component
   * - ``[31:22]``
     - ``err``, the motion estimator's match error, unsigned

A configuration packet is a single beat of kind 1 and opens a frame.

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
     - meaning
   * - ``[3:0]``
     - ``phase``
     - interpolation phase in sixteenths of the input frame interval, measured from the previous frame
   * - ``[11:4]``
     - ``edge_threshold``
     - an edge needs a vector difference above this, in quarter pixels (L1 norm)
   * - ``[19:12]``
     - ``height``
     - rows of blocks in the frame, 0 to 255 (135 for 1080 lines)
   * - ``[23:20]``
     - ``luma_frame``
     - number of the previous input frame, modulo 16; the next frame is ``luma_frame + 1``
   * - ``[26:24]``
     - ``band_threshold``
     - bands narrower than this, in pixels, are classified without windows (see `Band threshold revision`_); the base ignores the field
   * - ``[31:27]``
     -
     - reserved, write 0

Frames and rows
~~~~~~~~~~~~~~~

After a core reset no frame is open and vector beats are dropped. A
configuration packet closes the open frame and opens a new one. The vector
beats of a frame follow in raster order, 240 blocks per row. A row takes
effect once its 240th beat is stored. Beats after row ``height - 1`` are
dropped until the next packet. A packet that arrives inside a row discards the
partial row, and the frame's last complete row becomes its last row, so a
frame can end early. Every row keeps the configuration of its own frame, so a
packet never changes the rows already received.

The ingress stores up to two rows ahead of the row being classified. When its
row buffers are full, ``vec_ready`` goes low until a row is released.

Window requests and returns
---------------------------

The luma picture is divided into aligned windows of 16x16 pixels. Window
``(tx, ty)`` covers pixels ``16 tx`` to ``16 tx + 15`` across and ``16 ty`` to
``16 ty + 15`` down, with ``tx`` from 0 to 119 and ``ty`` from 0 to 67. The
last window row reaches below line 1079; the block uses whatever pixels the
responder returns there.

.. list-table::
   :header-rows: 1

   * - ``fetch_req_addr`` bits
     - field
   * - ``[23:20]``
     - input frame number, modulo 16 (``luma_frame`` for the previous frame, ``luma_frame + 1`` for the next)
   * - ``[19:13]``
     - ``ty``
   * - ``[12:6]``
     - ``tx``
   * - ``[5:0]``
     - 0

One request is outstanding at a time. ``fetch_req_valid`` rises in the cycle
after the decision that found the miss and falls after the transfer.
``fetch_rsp_ready`` is high from the cycle after the request transfer until
the 32nd return beat has been accepted, and low otherwise. A return beat while
no request is outstanding is not accepted.

The response is 32 beats in order. Beat ``b`` carries row ``b >> 1`` of the
window, the left half (pixels 0 to 7) for even ``b`` and the right half
(pixels 8 to 15) for odd ``b``. Pixel ``x`` of the half is in bits
``[8x + 7 : 8x]``.

The responder runs on ``core_clk`` and is reset by ``core_rst_n``, so no beat
of a request accepted before a core reset is delivered after it.

Windows stay resident across frames with the same ``luma_frame``, and a
window is requested again only when it misses. The responder must therefore
return the same pictures for input frames ``luma_frame`` and
``luma_frame + 1`` across consecutive frames that carry blocks with the same
``luma_frame``, until the last result of the last of those frames has left.
It may give one of these frame numbers a new picture once that result has
left and a frame with at least one block and a different ``luma_frame`` has
followed. A frame without a complete row (height 0, or closed by a packet
inside its first row) carries no block and does not count, so the run of
frames with the same ``luma_frame`` goes on across it.

The throughput figure assumes that the responder's latency, from the request
transfer to the first return beat, is at most 29 cycles. The sustained workload
uses 16.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``res_data`` bits
     - field
     - meaning
   * - ``[63:0]``
     - ``mask``
     - bit ``8 py + px`` for pixel ``(px, py)`` of the block: 1 where the band pixel follows the foreground vector
   * - ``[71:64]``
     - ``column``
     - block column, 0 to 239
   * - ``[79:72]``
     - ``row``
     - block row in its frame
   * - ``[81:80]``
     - ``class``
     - 0 no edge, 1 edge without band, 2 covering band, 3 uncovering band
   * - ``[84:82]``
     - ``normal``
     - edge normal, pointing from the foreground side to the background side (see `Directions`_); 0 for class 0
   * - ``[90:85]``
     - ``width``
     - band width in pixels, 0 to 63; 0 for classes 0 and 1
   * - ``[91]``
     -
     - 0
   * - ``[95:92]``
     - ``luma_frame``
     - the block's ``luma_frame``

Mask bits are 0 outside the band and in blocks of classes 0 and 1.

Band threshold revision
~~~~~~~~~~~~~~~~~~~~~~~

The band threshold revision (``anguilla_occ_eco``) classifies narrow bands
from the vector edge alone, with no window fetch. The base ships without it,
and everything in this document holds for both revisions except this section.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - loaded
   * - ``band_threshold``
     - 3
     - 0
     - from packet field ``[26:24]``, at the end of the cycle in which the packet is taken

A block of class 2 or 3 whose ``width`` is less than ``band_threshold`` in
its decision cycle is a narrow band block. It is decided like a block of
class 0 or 1: it waits on the same conditions, is then taken, and can be
transferred from cycle ``t + 2``. It reads no window, sends no request and
starts no pass. Like every decision it counts for the tag clear (see
`Ordering where requests meet`_), so a narrow band block with a new
``luma_frame`` clears the tags. A threshold of 0 turns the revision off, and
the ports then show exactly the base's traces.

The result of a narrow band block holds the ``column``, ``row``, ``class``,
``normal``, ``width`` and ``luma_frame`` of the base, with these pixels:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - pixel
     - mask bit
     - meaning
   * - band pixel
     - 0
     - follows the background vector, taken from the previous frame when covering (class 2) and from the next frame when uncovering (class 3)
   * - any other pixel
     - 0
     - outside the band, as in every block

Band pixels lie on the background side of the edge, which is why they follow
the background vector without a match. Bit 91 stays 0, so you can tell a
narrow band block from a band block whose pixels all matched the background
only by its width.

The threshold is not carried with the rows. Each decision uses the value that
the register holds in its cycle, so a packet counts from the cycle after it is
taken, also for the blocks of the previous frame that are still in the
pipeline (up to the three rows that the ingress holds). To apply a threshold
to exactly one frame, hold its packet back until the previous frame's last
result has left. A band block that waits in D for a fill is decided anew with
the threshold of each decision cycle. If a packet raises the threshold above
its width during the fill, the block is taken without windows at its next
decision, and the fetched window stays resident under its tag.

Directions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - direction
     - E
     - NE
     - N
     - NW
     - W
     - SW
     - S
     - SE
   * - ``(nx, ny)``
     - (1, 0)
     - (1, -1)
     - (0, -1)
     - (-1, -1)
     - (-1, 0)
     - (-1, 1)
     - (0, 1)
     - (1, 1)

Pass-through
------------

``pass_out`` is ``pass_in`` delayed by exactly two ``mem_clk`` rising edges.
The bus has no valid bit, so the block cannot refuse a word.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the ports show
   * - ``core_rst_n``
     - every ``core_clk`` register: rows, configuration, window tags, result queue, the fetch request
     - ``vec_ready``, ``fetch_req_valid``, ``fetch_rsp_ready`` and ``res_valid`` low; results and requests in flight are lost
   * - ``mem_rst_n``
     - the two pass-through stages
     - ``pass_out`` is 0

Each reset is asserted asynchronously and released at the second rising edge
of its clock after the pin rises. If ``core_rst_n`` rises between edges 0 and
1, the core logic changes state first at edge 3, and ``vec_ready`` is first
high at edge 4. The pass-through likewise carries first the word sampled at
edge 3 after ``mem_rst_n`` rises, which reaches ``pass_out`` after edge 4. The
memory controller, on the same reset, sends no word during the reset or in the
two cycles after its release. A reset of one domain leaves the other running.

After a core reset no frame is open, so vector beats are dropped until a
configuration packet arrives.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - window fill against a pass on the same window SRAMs
     - fills and passes never overlap: a fill starts only from a decision, and the decision waits until the running pass has issued its 16 row reads
   * - victim chosen while an earlier block still uses its slot
     - cannot happen: the lanes read only their row ring once the pass has issued its reads, and every fill waits for the pass
   * - configuration packet against rows still being classified
     - each row keeps its own frame's configuration, so the packet only changes rows that follow it
   * - packet inside a row
     - the partial row is discarded and the previous complete row becomes the frame's last
   * - result back-pressure during a pass or a fill
     - blocks enter the result queue at the decision; with four entries waiting, the decision waits and the front end holds
   * - frame change with windows resident
     - every tag names the input frame of its window. All tags are cleared at a decision whose ``luma_frame`` differs from that of the decision before it, and at the first decision after a core reset, whatever the class of the block. The clear comes after every older block's fill has finished. A band block decided in that cycle sees no hit, so it fetches both of its windows.
   * - core reset during a window fill
     - the fill is abandoned, the tags are cleared, and the responder drops the rest of the burst
