Verification
============

The reference model in ``model/`` is a cycle model of the pipeline in
:doc:`plan`. It reads a case description, simulates the block and its
surroundings (the vector source, the window responder and the result sink),
and writes the stimulus and the expected traces that the testbench in ``tb/``
replays and checks. The testbench checks every result and every fetch request
against the model, cycle for cycle, and checks the pass-through itself.

Cycle numbering
---------------

Cycle ``n`` is the ``n``-th rising edge of ``core_clk`` after ``core_rst_n``
is first released, which happens half a period after edge 0. A transfer "in
cycle ``n``" is one where valid and ready are both high at edge ``n``.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Surroundings
------------

Vector source
  Beat ``i`` carries a gap ``g_i``. With beat ``i - 1`` transferred in cycle
  ``a`` (``a = 0`` for the first beat), beat ``i`` is offered from edge
  ``a + g_i + 1`` on and held until it is transferred. During a core reset the
  offered beat stays offered.

Window responder
  With a request transferred in cycle ``a``, beat 0 is offered from edge
  ``a + L`` and each following beat from the edge after the previous one was
  transferred. The responder returns pixel ``luma(f, x, y)`` of input frame
  ``f`` and drops the rest of a burst when ``core_rst_n`` falls.

Ready patterns
  ``fetch_req_ready`` is low at edge ``n`` when its period ``P`` is non-zero
  and ``n mod P < low``; ``res_ready`` likewise with its own period and low
  count.

Core reset
  A case may name up to three core resets, each with a cycle ``R`` and a length
  ``N``: ``core_rst_n`` falls half a period after edge ``R`` and rises half a
  period after edge ``R + N``.

Memory reset
  A case may name one ``mem_clk`` reset in the same way, counted in
  ``mem_clk`` edges from the first release. The testbench drives a new
  ``pass_in`` word after every ``mem_clk`` edge and checks ``pass_out`` after
  every edge against the word sampled two edges earlier, or 0 where either of
  those edges fell in the reset or in the two edges after it.

Luma
  ``h = (x * 40503 + y * 31161 + f * 23130) mod 65536`` and
  ``luma(f, x, y) = (h xor (h >> 7)) mod 256``, for every ``x`` and ``y`` that
  a window covers.

The responder serves one picture for each frame number, because ``luma``
depends only on ``f`` and the position. A block that hits a window left over
from an earlier picture with the same number therefore gets the same pixels
and the same mask. The testbench sees such a stale hit as a missing fetch
request and as results that leave early, not as a different mask.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` that the model writes. Every file
is read by ``$readmemh`` and has one hexadecimal word a line.

.. list-table::
   :header-rows: 1

   * - file
     - word
   * - ``setup.hex``
     - 32-bit words: 0 beat count, 1 ``L``, 2 and 3 ``fetch_req_ready`` period and low count, 4 and 5 ``res_ready`` period and low count, 6 and 7 first core reset ``R`` (0 for none) and ``N``, 8 result count, 9 request count, 10 cycle limit, 11 blocks in the workload figure (0 for none), 12 and 13 second core reset, 14 and 15 third core reset, 16 and 17 memory reset ``R`` and ``N`` in ``mem_clk`` edges
   * - ``beats.hex``
     - 48 bits: ``[47:36]`` gap, ``[35:0]`` beat
   * - ``results.hex``
     - 128 bits: ``[127:96]`` cycle, ``[95:0]`` ``res_data``
   * - ``requests.hex``
     - 56 bits: ``[55:24]`` cycle, ``[23:0]`` ``fetch_req_addr``

A case with a figure count prints ``FIGURE cycles_per_block`` as the cycles
from the first vector beat's transfer to the last result's transfer, divided
by that count.

Scan flush
----------

The scan flush shows on a layout netlist that every chain shifts from its scan
input to its scan output. You run it on the database that you hand on with
``make scan-flush``, which takes the newer of the base revision's
``6_final.odb`` and ``3_place.odb``, or with ``make scan-flush DB=path``. It
prints ``SCAN FLUSH PASS`` and exits 0 only when every step below passes.

``scripts/scan_flush.sh`` writes the netlist with OpenROAD and links it again
from the kit's LEF views. It then traces each chain from its scan output back
through buffers and inverters, across each flop from ``Q`` to ``SCD``, to the
port where it starts. The trace checks the structure:

- every register is a scan flop
- each scan output leads back to its own scan input
- each chain holds flops of one clock, ``core_clk`` for ``scan_in[7:0]`` and
  ``mem_clk`` for ``scan_mem_in``
- no chain ends on the first stage of an ``occ_reset_sync`` synchronizer
- every scan flop is on exactly one chain

The trace prints the flop count of each chain, which the simulation then uses
as the expected delay.

The simulation (``tb/scan_flush_tb.sv``) runs the netlist in Verilator with
``test_mode`` and ``scan_en`` at 1, ``core_rst_n`` and ``mem_rst_n`` at 1, and
both clocks at 40 ns, ``mem_clk`` 13 ns behind ``core_clk``. The functional
inputs change at random on every clock, which the shift must ignore. Each chain
gets its own pseudo-random bit stream, with runs of 32 zeros and 32 ones in
between, and a chain of ``L`` flops passes when its scan output repeats the
stream after exactly ``L`` clocks in every one of at least 512 clocks after it
has filled. A failing chain is reported with its first wrong clock and the
delay, if any, at which the output does match.

The cell models are generated by Yosys ``read_liberty`` from the typical
Liberty into ``build/``. ``read_liberty`` skips the integrated clock gate, so
``tb/sg13g2_slgcp_1.v`` models it (the enable is latched while ``CLK`` is low).
The SRAMs use the kit's models with ``FUNCTIONAL`` defined. Icarus is not used,
because the kit's cell models lose bits behind a clock tree in zero-delay
simulation.

Verilator has no unknown state. To stand in for the check that no scan output
is unknown after the flush, the simulation runs four times, with every flop and
latch starting at 0, at 1, and twice at random. A scan output that depends on a
power-up value is very likely to miss the stream in one of these runs. This is
weaker than a four-state check, because an output that depends on several
power-up values in a way that cancels out can pass all four.

Two faults are built in, so that you can see the flush fail after a change to
the scripts:

.. list-table::
   :header-rows: 1

   * - option
     - fault
     - caught by
   * - ``--mutate gate``
     - ``SCE`` of the first ``sg13g2_slgcp_1`` by name tied low, so its flops shift only when the functional enable happens to be high
     - simulation only, the structure stays intact
   * - ``--mutate chain``
     - ``SCD`` of the middle scan flop by name tied low
     - trace and simulation

Both must end in ``SCAN FLUSH FAIL``. The flush does not check capture, the
shift at speed with real delays, or the ``shift`` mode's timing, which the
sign-off timing check covers.

Mutants
-------

``signoff run signoff/anguilla_occ.toml --only mutants`` draws single-bit
mutants of the RTL as Yosys reads it and runs every bench case on each. On
RTL revision 6 (commit ``54ce046``) the benches catch 27 of 30 drawn over all
modules and 17 of 20 in control logic. The survivors below have no better
test, for the reason given. Each reason was reached by reasoning on the RTL
and the model, and none was proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no bench run can see it
   * - test enable of the lane clock gates stuck at 0 (``occ_clock_gate``)
     - The test enable only matters in scan shift, which the RTL benches do not
       run. The scan flush of the layout netlist fails when one clock gate's
       test enable is tied low (``scripts/scan_flush.sh --mutate gate``).
   * - ``u_fetch_ctrl.tags[*].match_loaded`` without reset
     - The registered enable is 0 in the first cycle after reset, so the
       register is loaded before it is first selected.
   * - start-row saturation at 24 in place of 16 (``occ_band_sizer``)
     - A pass reads row ``clamp(m + k, 0, 15)``, so every start row from 15 up
       reads the same rows. The ``bottom`` case reaches start rows from 12 to
       28.
   * - front-end enable stuck at 1 on ``d_next_ty``, ``b_next_bg_y`` and
       ``e_bg_y``
     - Blocks leave the reader four enabled cycles apart, so while D waits
       M, E and B hold no block. The ``stall`` case asserts this in every
       stall cycle, and the model confirms it for all fourteen cases.
   * - ``decide`` stuck at 1 in ``clear_tags`` (``occ_fetch_ctrl``)
     - The tags are then also cleared in cycles without a decision, when the
       block in D or the one about to enter it has a new ``luma_frame``. No
       fill runs in such a cycle, because the block whose decision started a
       fill stays in D until it hits and has the last decided ``luma_frame``.
       The next decision clears the tags anyway.

A kind decoded from bits ``[34:32]`` alone, in ``head_vector`` or in
``head_config`` of ``occ_vec_ingress``, is not a single-bit mutant of the
draw. The ``kinds`` case catches either, and the bench's twelve runs do not
(:doc:`model`, the section on the cases).

``change_held`` stuck at 0 (frame change of a block that waits in D)
survived the draw on revision 5. The ``wrap`` case catches it, and ``eco_wrap`` does
in the revision's draw. Their last three frames (``luma_frame`` 9, 10 and 9)
are sent back to back and each ends in a band block, so the first block of
each new frame waits in D behind a pass and takes its frame change from
``change_held``. Without the clear, the windows of frame 9 stay resident
through frame 10, and the first band block of the second frame 9 hits them
with no request. The ``decide`` survivor above came with revision 6's tag
clear.

Band threshold revision
-----------------------

The reference model has a revision switch, ``simulate(case,
revision="eco")``, whose default is the base. ``model/gen_cases.py`` takes the
same switch as ``--revision eco``, and ``--cases FILE`` reads the cases from
another file. The revision's cases are in ``eco/eco_cases.py`` and are written
to ``tests/cases/eco_*/`` with::

   python3 model/gen_cases.py --revision eco --cases eco/eco_cases.py

Their files name that command in their first line. The revision's
self-checks are in ``eco/test_eco_model.py``, which ``make eco-apply`` copies
beside the model in ``build/eco/model``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - case
     - cycles
     - what it covers
   * - ``eco_workload``
     - 54,212
     - the sustained workload with a threshold of 4: 321 narrow band blocks, 682 fetches in place of 906 and 16.13 cycles per block in place of 20.58, which the generator prints
   * - ``eco_widths``
     - 40,737
     - at thresholds 1, 4 and 7, band widths one below, at and one above the threshold, covering and uncovering along both axes, each frame decided before the next packet; widths 16, 32 and 48 under threshold 7, so that the compare must read every width bit; then every normal under a threshold of 4
   * - ``eco_change``
     - 20,425
     - luma frame 3 with windows, frame 4 all narrow under threshold 7, and frame 3 again, whose first band block misses and fetches anew because the narrow blocks of frame 4 cleared the tags; then thresholds 0, 7 and 2 with each packet straight after the previous frame, so that the end of each frame is decided under the next threshold
   * - ``eco_reset``
     - 20,522
     - a core reset after 10 return beats of a fill, between narrow band blocks under threshold 5, a packet with threshold 3 offered at the first cycle ``vec_ready`` is high again, and a last frame at threshold 0
   * - ``eco_wrap``
     - 29,805
     - luma frame 0 with windows under threshold 7, then frames 1 to 15 whose only band blocks have width 2 and are decided without windows, and frame 0 again, whose first band block misses and fetches because the narrow blocks cleared the tags; then frames 9, 10 and 9 back to back, as in ``wrap``

Every case must reach its goals in ``eco/eco_cases.py``, as the base cases
must. The self-checks work out by hand a row whose two band blocks have width
3, counting from the cycle ``d`` of the first decision of block 9. At
threshold 4 no request is sent and every result leaves as in a row without an
edge, with a mask of 0. At threshold 3 the trace is the base's. A packet taken
in cycle ``d - 1`` counts for the decision in cycle ``d``, one taken in cycle
``d`` does not, and one taken during the fill that follows the miss at ``d``
lets the decision at ``d + 50`` take the block without windows.

A threshold of 0 must leave every base trace as it is. The revision's model
reproduces the fourteen base folders exactly, which ``make eco-model-test``
checks with ``--revision eco --check``. The design's own bench holds at most
twelve runs, so ``signoff/anguilla_occ_eco.toml`` runs the five revision cases
as the bench and the fourteen base cases on the patched RTL as an extra bench.
The extra runs count in coverage and mutants, and each of those checks fails
when any run fails with no mutant on. The bench check itself lists only the
five revision runs.

The register's reset value cannot be seen at the ports. After a core reset
no frame is open until a packet arrives, and that packet loads the register,
so no block is ever decided with the value that the reset left.

With the revision's configuration, ``make eco-bench`` draws the mutants from
the patched RTL. Its draw catches 27 of 30 over all modules and 17 of 20 in
control logic, and no survivor lies in the new logic. That draw and those of
``--seed`` 1 to 3 took four different mutants of the new logic (a threshold
bit inverted, ``band_block`` stuck at 1, one class compare of ``band_block``
inverted, and the threshold's load enable stuck at 0), and the bench caught
each of them.
