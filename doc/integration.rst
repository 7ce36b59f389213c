Integration notes
=================

Anguilla-OCC is one hard block with two clocks. You connect the motion
estimator on the north edge, the luma window responder on the west edge, the
result consumer on the east edge, and the memory controller's read-return bus
straight through from west to east. The port list and formats are in
:doc:`interface`.

Clocks and resets
-----------------

``core_clk`` runs at 133 MHz and ``mem_clk`` at 150 MHz. The two are
asynchronous, and no signal crosses between them inside the block, so you can
stop either clock while the other runs. Each reset is asserted asynchronously
and released through a two-stage synchronizer in its own domain. A reset of
one domain never disturbs the other.

The window responder must run on ``core_clk`` and be reset by ``core_rst_n``.
The returns carry no tag, so a responder that kept sending the beats of a
request accepted before a core reset would fill the next window with them.

The memory controller must be reset by ``mem_rst_n`` and send no word while it
is asserted or in the two ``mem_clk`` cycles after its release, because the
bus has no valid bit and the block's stages are still held in reset then.

Window responder
----------------

The block issues one request at a time and expects exactly 32 beats in
order. It names the input frame in the address, so the responder does not
need to track frame changes, but it must keep input frames ``luma_frame`` and
``luma_frame + 1`` of every frame readable until that frame's last result has
left. The throughput of 22.8 cycles a block needs a responder latency of at
most 29 cycles from the request transfer to the first beat, with a quarter of
the blocks in bands.

Port timing
-----------

Every interface is timed to the budgets of the specification, counted from the
mean clock arrival at the block's registers. Inputs are characterized with a
``sg13g2_buf_4`` driver and outputs with a 20 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``vec_*``
     - north
     - ``core_clk``
     - 3.4
     - 3.4
   * - ``fetch_req_*``
     - west
     - ``core_clk``
     - 3.8
     - 3.8
   * - ``fetch_rsp_*``
     - west
     - ``core_clk``
     - 3.0
     - 3.0
   * - ``res_*``
     - east
     - ``core_clk``
     - 3.0
     - 3.0
   * - ``pass_in``
     - west
     - ``mem_clk``
     - 3.3
     -
   * - ``pass_out``
     - east
     - ``mem_clk``
     -
     - 3.0
   * - ``scan_*``, ``test_mode``
     - west
     - own chain's clock
     - 30% of the period
     - 30% of the period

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

   CHECK_ODB=build/flow/results/ihp-sg13g2/anguilla_occ/base/6_final.odb \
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

The block's supply pins are TopMetal1 stripes of ``VDD`` and ``VSS``.
TopMetal2 is free for the chip. The specification allows a static drop of 3%
of the supply on each rail for the block and the chip grid together, so the
chip's share must be taken from what remains after the block's own figure in
the README.

Test
----

``test_mode`` high bypasses both reset synchronizers, so the tester drives the
resets directly. With ``scan_en`` high, eight chains shift on ``core_clk`` from
``scan_in[7:0]`` to ``scan_out[7:0]`` and one on ``mem_clk`` from
``scan_mem_in`` to ``scan_mem_out``, both clocks at 25 MHz.
