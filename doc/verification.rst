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
