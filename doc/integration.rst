Integration notes
=================

Anguilla-OCC is one flat hard block with two clocks. You connect the motion
estimator on the north edge, the luma window responder on the west edge, the
result consumer on the east edge, and the memory controller's 144-bit
read-return bus straight through from west to east. Clocks, resets and test
ports are on the west edge too. Two revisions are delivered, the base and the
band threshold revision, and both have the same ports and pins. The packet
and result formats are in :doc:`interface`.

Connection
----------

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 8 10 10

   * - group
     - inputs
     - outputs
     - side
     - clock
     - connect to
   * - vector stream
     - ``vec_valid``, ``vec_data[35:0]``
     - ``vec_ready``
     - north
     - ``core_clk``
     - motion estimator
   * - window request
     - ``fetch_req_ready``
     - ``fetch_req_valid``, ``fetch_req_addr[23:0]``
     - west
     - ``core_clk``
     - window responder
   * - window return
     - ``fetch_rsp_valid``, ``fetch_rsp_data[63:0]``
     - ``fetch_rsp_ready``
     - west
     - ``core_clk``
     - window responder
   * - results
     - ``res_ready``
     - ``res_valid``, ``res_data[95:0]``
     - east
     - ``core_clk``
     - result consumer
   * - pass-through
     - ``pass_in[143:0]`` (west)
     - ``pass_out[143:0]`` (east)
     - west, east
     - ``mem_clk``
     - memory controller, interpolator
   * - clocks
     - ``core_clk``, ``mem_clk``
     -
     - west
     -
     - clock sources
   * - resets
     - ``core_rst_n``, ``mem_rst_n``
     -
     - west
     - async
     - reset controller
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_mem_in``
     - ``scan_out[7:0]``, ``scan_mem_out``
     - west
     - both
     - test controller

Every handshake is valid/ready, and a transfer happens at a rising edge of
``core_clk`` where both valid and ready are high. Every valid and ready output
is driven straight from a flop, and it is low while the logic behind its port
is in reset. ``fetch_req_addr[5:0]`` and ``res_data[91]`` are always 0.

The pass-through bus has no valid bit, and the block cannot refuse a word.
``pass_out`` is ``pass_in`` delayed by exactly two ``mem_clk`` rising edges.

The test ports go to the chip's test controller. In functional use
``test_mode`` and ``scan_en`` must be held low (see `Scan`_).

Port timing
-----------

The budgets below are the specification's, and sign-off holds the block to
them in both the ``func`` and ``shift`` modes. Each delay is the part of the
period that your side of the interface takes, counted from the mean clock
arrival at the block's port registers rather than from the clock pin, so your
clock tree must be balanced to those registers. The minimum input and output
delays are 0 ns on every port. Inputs are timed with an ``sg13g2_buf_4``
driving them and outputs with a 20 fF load, and your own drivers and loads
must be checked against these.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``vec_*``
     - ``core_clk``
     - 3.4
     - 3.4
   * - ``fetch_req_*``
     - ``core_clk``
     - 3.8
     - 3.8
   * - ``fetch_rsp_*``
     - ``core_clk``
     - 3.0
     - 3.0
   * - ``res_*``
     - ``core_clk``
     - 3.0
     - 3.0
   * - ``pass_in[143:0]``
     - ``mem_clk``
     - 3.3
     -
   * - ``pass_out[143:0]``
     - ``mem_clk``
     -
     - 3.0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 30% of the period
     - 30% of the period
   * - ``scan_mem_in``, ``scan_mem_out``
     - ``mem_clk``
     - 30% of the period
     - 30% of the period
   * - ``scan_en``, ``test_mode``
     - both
     - 30% of each period
     -

Inside the block the setup uncertainty is 0.226 ns on ``core_clk`` and
0.2 ns on ``mem_clk`` (3% of the period), the hold uncertainty is 0.05 ns and
the on-chip variation derate is 5%. The resets have no clocked budget. Their
paths from the pins are held to 5.0 ns inside the block, with no hold check,
because both are asserted asynchronously.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - clocks
   * - ``core_clk``
     - 133 MHz
     - 7.518 ns
     - everything but the pass-through
   * - ``mem_clk``
     - 150 MHz
     - 6.666 ns
     - the two pass-through stages only

The two clocks are asynchronous and no signal crosses between them inside the
block. You can stop either one while the other runs. The window responder
must run on ``core_clk``, because the returns are sampled with no
synchronizer.

Each reset is asserted asynchronously and released through a two-stage
synchronizer (``occ_reset_sync``) in its own domain, at the second rising edge
of its clock after the pin rises. A reset of one domain never disturbs the
other. ``test_mode`` high bypasses both synchronizers.

Start-up
~~~~~~~~

You bring the block up in this order:

#. Assert ``core_rst_n`` and ``mem_rst_n``. Assertion needs no clock.
#. Start ``core_clk`` and ``mem_clk``, with ``test_mode`` and ``scan_en``
   low.
#. Release each reset. The release needs two edges of its own clock, and the
   two resets can be released in either order.
#. Open a frame with a configuration packet before the first vector beat.
   After a core reset no frame is open, and vector beats are dropped until a
   packet arrives.

If ``core_rst_n`` rises between ``core_clk`` edges 0 and 1, the core logic
changes state first at edge 3 and ``vec_ready`` is first high at edge 4, so
the first beat can be transferred at edge 4. In the same way the pass-through
first carries the word sampled at ``mem_clk`` edge 3 after ``mem_rst_n``
rises, and that word reaches ``pass_out`` after edge 4.

Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - what the block does
     - what you must do
   * - ``core_rst_n``
     - Clears every ``core_clk`` register (rows, configuration, window tags,
       result queue and the fetch request) and abandons any window fill.
       ``vec_ready``, ``fetch_req_valid``, ``fetch_rsp_ready`` and
       ``res_valid`` are low during the reset. Results and requests in flight
       are lost. The pass-through keeps running.
     - Reset the window responder with the same signal, so that it drops the
       rest of the burst. Start a new frame with a configuration packet after
       the release.
   * - ``mem_rst_n``
     - Clears the two pass-through stages, and ``pass_out`` is 0. Words in
       flight are lost. The core keeps running.
     - Reset the memory controller with the same signal. It must send no word
       while the reset is asserted or in the two ``mem_clk`` cycles after its
       release.

The responder must share ``core_rst_n`` because the returns carry no tag. A
responder that kept sending the beats of a request accepted before a core
reset would fill the next window with them.

Window responder
----------------

The block issues one request at a time. ``fetch_rsp_ready`` is high from the
cycle after the request transfer until the 32nd beat has been taken, and a
beat offered while no request is outstanding is not accepted. The response is
exactly 32 beats in order, beat ``b`` holding the left (even ``b``) or right
(odd ``b``) half of window row ``b >> 1``.

The address names the input frame modulo 16. The block keeps fetched windows
across frames with the same ``luma_frame`` and asks for a window again only on
a miss, so the responder may give a frame number a new picture only when
:doc:`interface` ("Window requests and returns") allows it.

The specification's throughput of 22.8 cycles a block needs a responder
latency of at most 29 cycles from the request transfer to the first beat,
with a quarter of the blocks in bands. The sustained workload case uses a
latency of 16 and measures 20.58 cycles a block on the base.

Pins
----

Every signal pin is placed from ``flow/pins.txt``, a table kept by hand in
the repository. The floorplan script places each pin exactly where its line
says. It stops before placing any pin if a port is missing from the table, a
line names no port or repeats one, a pin lies off its edge or off its layer's
track grid, or two pins overlap. The supply pins are not listed, because the
power grid places them (see `Power`_).

The table has one pin a line, under a header line, and ``#`` starts a
comment. Pins are listed edge by edge in their order along the edge, from
south to north on the west and east edges and from west to east on the north
edge. A bus is listed bit by bit.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``pin``
     - port name, with the bit for a bus (``pass_in[0]``)
   * - ``edge``
     - ``west``, ``east``, ``north`` or ``south``
   * - ``layer``
     - routing layer of the pin shape
   * - ``position``
     - centre of the pin along its edge in um, measured from the die origin,
       on a track of the layer
   * - ``width``
     - size along the edge in um
   * - ``depth``
     - size into the die from the edge in um

For example, ``core_clk west Metal3 465.36 0.20 0.80`` puts the ``core_clk``
pin on the west edge with its centre 465.36 um above the south edge of the
die. Every pin is 0.20 um wide and 0.80 um deep. To move a pin, you edit its
line and rebuild from the floorplan.

You compare a database with the table as follows:

.. code-block:: sh

   CHECK_ODB=build/flow/results/ihp-sg13g2/anguilla_occ/final/6_final.odb \
       openroad -no_init -no_splash -exit scripts/check_pins.tcl

``CHECK_PINS`` names another table. The script prints a ``FAIL`` line for
every difference in edge, layer, position or size and for every pin found on
one side only, then a summary, and exits with status 1 on any failure. A
later revision of the block, such as a timing ECO, must pass the same check
unchanged. ``scripts/check_pins_test.sh`` with a database as its argument
runs the check on the table and on edited copies of it, each of which must
fail.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block. The supply pins are the
TopMetal1 straps of the block's grid, 2.2 um wide at a pitch of 75.6 um, which
run the full die height. You connect the chip grid to them from TopMetal2,
which the block leaves free. Below TopMetal1 the grid has Metal1 rails on
every row and Metal5 straps over the SRAMs, and signals are routed up to
Metal5. The chip must route nothing across the block below TopMetal2.

The specification's static IR drop limit of 3% per rail covers the block and
the chip grid together, because their drops add. The block's own share is its
drop from the TopMetal1 pins to the cells, which sign-off measures on each
revision, and the chip grid up to those pins may take the rest of the 3%.
Sign-off also gives the power of each revision on its sustained workload, the
``workload`` case for the base and ``eco_workload`` (a threshold of 4) for the
band threshold revision. On the base of RTL revision 6 (commit ``204f215``,
``runs/rev6_tag_wrap.rst``) sign-off measured 0.167% (2.01 mV), which leaves
2.83% for the chip grid, and 50.66 mW on the workload; on the band threshold
revision laid out at ``8705475`` it measured 0.167% (2.01 mV) and 49.28 mW.

Fill
~~~~

The block's GDS carries filler cells and no fill shapes, and sign-off's
configuration leaves the kit's density rules out. ``make density`` measures a
revision's GDS against them (``DENSITY_OF`` names the revision), and it is
expected to fail. The chip's fill must bring the block's area up to the kit's
minimum densities, 35% for Activ and for Metal1 to Metal5 and 25% for
TopMetal1, and must fill TopMetal2, which the block leaves empty. Almost all
of the die is covered by cells, and the filler cells hold no device layer, so
Activ fill has to go over them. Extraction for the block's timing excludes
fill, so you re-time the block with the chip's fill in place.

Scan
----

Every flop is a scan flop. The chains are stitched by location after
placement, so the RTL only declares the scan ports and ties ``scan_out`` and
``scan_mem_out`` low. An RTL simulation therefore shows the scan outputs at 0,
and the chains exist only in the layout netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - scan input
     - scan output
     - flops a chain, revision 5
   * - 8
     - ``core_clk``
     - ``scan_in[7:0]``
     - ``scan_out[7:0]``
     - 758 or 759
   * - 1
     - ``mem_clk``
     - ``scan_mem_in``
     - ``scan_mem_out``
     - 290

No chain mixes clocks or ends on the first stage of a reset synchronizer.
The lengths are those that ``make scan-flush`` printed for the base's final
database (``runs/closing_rev5.rst``). The band threshold revision's three new
flops are spare scan flops already on the chains, so its lengths are the
same.

``test_mode`` is held high for the whole test. It bypasses both reset
synchronizers, so the tester drives ``core_rst_n`` and ``mem_rst_n``
directly, and it enables every clock gate, whose test enable is
``scan_en | test_mode``. ``scan_en`` high selects the shift.

Sign-off times two modes. ``func`` holds ``test_mode`` and ``scan_en`` at 0.
``shift`` holds both at 1 and runs both clocks at 40 ns (25 MHz) with a setup
uncertainty of 1.2 ns and a hold uncertainty of 0.05 ns. The scan ports then
have input and output delays of 12 ns, and the functional port budgets stay as
in `Port timing`_. Capture with ``test_mode`` high has no mode of its own.

Band threshold revision
-----------------------

The band threshold revision (``anguilla_occ_eco``) classifies narrow bands
from the vector edge alone, without windows. It waits for picture-quality
approval. The base ships without it, and both are delivered. The revision
is made on the routed base in two rounds. The first takes the threshold
register and the compare from the spare cells beside ``occ_config`` and
``occ_fetch_ctrl``, moves the compare's gates beside the decision registers,
gates the band class that the fetch decision reads, and adds buffers and 18
new cells that give the result header the ungated class; the second repairs
its timing (``doc/plan.rst``, "Layout change"). At most 400 cells are
added or moved. Ports, pins, outline, grid and clock tree stay as in the
base, and its pins must pass the same check against the same table. The new
flops are spare scan flops that already sat on the chains, so the chains keep
their ports and lengths.

The difference shows only through the configuration packet's
``band_threshold`` field, bits ``[26:24]``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - base
     - band threshold revision
   * - field ``[26:24]``
     - ignored
     - loaded into a 3-bit register, 0 after reset
   * - band block (class 2 or 3) with ``width`` below the threshold
     - fetches its windows like any band block
     - sends no fetch request, and its result has a zero mask with the
       base's other fields
   * - threshold 0
     -
     - every trace equal to the base's
   * - sustained workload at threshold 4, cycles a block
     - 20.58
     - 16.13
   * - sustained workload at threshold 4, fetches
     - 906
     - 682

On that workload 321 of the 816 band blocks are narrow. A narrow band block
takes 4 cycles, as a block outside a band does. Bit 91 stays 0, so you tell a
narrow band block from a band block whose pixels all matched the background
only by its width.

A packet's threshold counts from the cycle after the packet is taken, also
for blocks of the previous frame that are still in the block (up to three
rows). To apply a threshold to exactly one frame, you hold its packet back
until the previous frame's last result has left. If you write 0 into the
field, both revisions give the same traces, so one driver serves both.

The revision is signed off with ``signoff/anguilla_occ_eco.toml``, which
holds it to the base's limits and counts its cells added and moved against
the limit of 400.

Revision masks
~~~~~~~~~~~~~~

The revision adds, moves and resizes standard cells, so its GDS differs from
the base's on device layers (Activ, GatPoly and Cont among them) as well as on
the metal and via layers. It does not reuse the base's masks, and a chip that
takes the revision is made from the revision's own GDS with a full mask set.

Hand-off views
--------------

``make views`` writes the views of the finished base into
``build/views/base`` and those of the band threshold revision, which ``make
eco-layout`` builds in the flow variant ``eco``, into ``build/views/eco``
(``scripts/views.sh``). The two revisions have the same ports, pins and
outline, so their LEF and Liberty views list the same pins.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``anguilla_occ.gds``
     - layout
   * - ``anguilla_occ.lef``
     - abstract with pins, blockages and the TopMetal1 supply pins
   * - ``anguilla_occ_slow.lib``
     - timing at ``slow_1p08V_125C``
   * - ``anguilla_occ_fast.lib``
     - timing at ``fast_1p32V_m40C``
   * - ``anguilla_occ.v``
     - layout netlist, with the scan chains
   * - ``anguilla_occ_slow.spef``, ``anguilla_occ_typ.spef``, ``anguilla_occ_fast.spef``
     - parasitics of the routed layout for each sign-off corner, the
       extraction with its capacitance scaled by 1.12, 1.0 and 0.88
   * - ``anguilla_occ_func.sdc``, ``anguilla_occ_shift.sdc``
     - constraints of the functional and the scan shift mode

Each SDC is written by ``write_sdc`` from ``flow/constraints/anguilla_occ.sdc``
in its mode, after the parasitics are read, as sign-off reads them. The port
budgets refer by ``-reference_pin`` to the register nearest the mean clock
arrival, and ``scan_en`` and ``test_mode`` are held by case analysis at 0 in
``func`` and at 1 in ``shift``, so the files need nothing else. The three SPEF
files differ from the nominal extraction only in their ``*C_UNIT`` line,
which scales every wire capacitance as sign-off does, with resistance
unchanged.

Each Liberty view is written in a session of its own. With several corners
loaded in one session, the fast view took the slow corner's clock-to-output.
If you regenerate the views, keep to one corner in each session.

The views carry the block's timing as routed, with the setup and hold slack
that each revision's sign-off reports.
