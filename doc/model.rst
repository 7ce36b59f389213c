Reference model
===============

The reference model is a cycle model of Anguilla-OCC written in Python 3 with
the standard library only. It steps every ``core_clk`` register of the
pipeline in :doc:`plan` once a cycle, together with the surroundings of
:doc:`verification`: the vector source with its gaps, the window responder
with latency ``L``, the ready patterns and the core resets. From that it
predicts the cycle and content of every fetch request and every result
transfer at the block's ports. The testbench compares the RTL against these
traces cycle for cycle.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/occ_model.py``
     - classification, the cycle model and its surroundings
   * - ``model/cases.py``
     - the stimulus of every case and the goals that each case must reach
   * - ``model/gen_cases.py``
     - writes ``tests/cases/NAME/`` for every case
   * - ``model/test_model.py``
     - self-checks against figures worked out by hand from the specification

Regenerating the cases
----------------------

You regenerate every case folder from the repository root with::

   python3 model/gen_cases.py

The run takes a few seconds, uses fixed seeds and so writes the same files
every time. It prints one line a case with its cycle count, the band share
and the misses per band block, and for the workload the cycles per block.
You can name cases to write only those, and ``--check`` compares the model's
output with the folders in ``tests/cases/`` without writing, which fails on
any difference. A case that misses one of its goals in ``model/cases.py``
(for example, a reset that no longer falls inside a window fill) also makes
the command fail, so a change to the model or the stimulus cannot quietly
turn a case into a weaker one. With ``--events DIR`` the command also writes
a log of every packet, decision, request and result of each case, which helps
you find the first cycle at which the RTL departs from the model.

The self-checks run with::

   python3 -m unittest discover -s model

How the model works
-------------------

Classification is computed directly from the 3x3 vectors of each block at
the moment the row reader finishes phase 3 of its column. The SADs are
computed from ``luma(f, x, y)`` at the clamped window coordinates. The row
buffer, the alignment shifters and the lanes are not modelled bit by bit,
because the pass reads rows from the start row ``m`` with edge rows repeated,
which gives exactly the clamped pixels.

Timing follows the register-level rules of the specification:

- the two-entry skid buffer, ``vec_ready`` from the count at the start of the
  cycle, and one head beat taken a cycle,
- row commit, the ``first`` and ``last`` flags, the packet that marks the
  newest committed row ``last``, and slot release at the end of a row,
- the four reader phases and the N, M, E, B and D registers, all held in a cycle
  when D holds a block that the decision does not take,
- the decision with its wait conditions, the tag clear on a new
  ``luma_frame``, the victim pointers, the request, the 32 return beats and
  the tag write,
- the mask at the end of pass cycle 29, the four-entry result queue and the
  output register,
- reset release, after which the logic first changes state at edge
  ``R + N + 3``.

The responder and the vector source survive a core reset. The responder drops
the rest of a burst when the reset is asserted, and the offered beat stays
offered, as in the testbench.

Decisions taken in the model
----------------------------

Where the specification leaves a detail open, the model takes the following
reading. The RTL must agree with it, or the specification must be changed
first.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - question
     - reading
   * - slot filled after a miss that also cleared the tags
     - the victim pointer after the clear, which is slot 0
   * - first vector beat of the workload figure
     - the first beat of kind 0, which is one cycle after the configuration
       packet and changes the figure by less than 0.001
   * - non-band blocks during a pass
     - they also wait while a pass is in its cycles 1 to 15, since the
       decision's wait conditions name no class

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - case
     - cycles
     - what it covers
   * - ``workload``
     - 69,141
     - 14 full rows with five foreground objects over a panning background
       and ``L = 16``, giving a band share of 0.243, 1.11 misses per band
       block and 20.58 cycles per block
   * - ``reset_core``
     - 10,455
     - core resets after 0, 10 and 31 return beats of a fill, a packet offered
       at the first cycle ``vec_ready`` is high again, and a band block at
       column 0 whose request leaves the cycle after its decision
   * - ``reset_mem``
     - 12,333
     - a ``mem_clk`` reset at ``mem_clk`` edge 3,000 during core traffic, with
       a slow vector source that ``vec_ready`` holds while the reader is
       stalled, so that later results depend on the exact ingress timing
   * - ``backpressure``
     - 18,279
     - ``res_ready`` high one cycle in 20 and ``fetch_req_ready`` low 7 of 11,
       so the queue is full during passes and holds three entries during
       fills
   * - ``frames``
     - 15,102
     - a frame one row long, a frame closed inside a row, packet B, row B0,
       packet C, row C0, heights 1 and 0, unknown kinds, and a packet while a
       miss of the previous frame's last row is outstanding
   * - ``reach``
     - 14,205
     - vertical spreads of 4, 5, 6 and 10 pixels, horizontal clamps, windows
       at columns 0 and 119 and row 0, anchors outside the picture
   * - ``backtoback``
     - 12,168
     - runs of hitting band blocks with passes 16 cycles apart at a spread of
       5 pixels
   * - ``tagclear``
     - 10,284
     - luma frames 3, 4, 3 and 3 over the same field, so resident windows of
       an older frame must miss and windows of the same frame must hit
   * - ``edges``
     - 29,014
     - every axis, side and normal, covering and uncovering, ties, the
       threshold, zero projection, saturation, phases 0, 7 and 15, luma frame
       15, and the picture borders
   * - ``random``
     - 25,670
     - random frames, vectors, gaps, ready patterns and ``L = 20``
   * - ``bottom``
     - 167,965
     - a full 135-row frame at phase 8 whose background sweeps from far down
       in the next frame to far down in the previous one, with foreground
       blocks in row 132 and at the right edge, so that band blocks of both
       frames reach window row 67 and column 119 with start rows from 12 to 28
       and beyond 64, and window columns beyond 16
   * - ``stall``
     - 28,192
     - a run of 40 band blocks in which neighbours differ in every vector,
       window and offset field and each block misses, and two band blocks on
       either side of a frame change, so that every block waits in D while the
       next one is in the reader
   * - ``wrap``
     - 29,805
     - luma frame 6 with band blocks that fetch their windows, fifteen
       one-row frames of class 0 blocks through every other frame number,
       and frame 6 again, whose first band block must miss because the
       class 0 decisions cleared the tags; then frames 9, 10 and 9 back to
       back, each ending in a band block, so that the first block of each
       frame waits in D behind a pass
   * - ``kinds``
     - 4,681
     - one beat of each unknown kind 2 to 15 before the first packet, at
       column 0, inside row 0, between the rows, before the last vector and
       after the last row of a two-row frame, and inside the row of a
       one-row frame; each beat carries the payload of a vector far from
       the background, so that a beat stored as a vector would add an edge
       and move the rest of its row by a column

The bench runs each case to its cycle limit, which is the model's cycle count
plus a tenth and 200 cycles.

Sign-off's bench check takes at most twelve runs, and ``design.json`` holds
the twelve cases above ``wrap``. ``wrap`` and ``kinds`` run as extra benches
in ``signoff/anguilla_occ.toml``, so they count in the coverage and mutant
checks, each of which fails when a run fails with no mutant on. At a
release, sign-off counts the design's own bench alone, so neither counts
there.

Of the kinds that are not 0 or 1, only kind 8 has bits ``[34:32]`` of
kind 0 and only kind 9 those of kind 1. The thirteen other cases offer
neither: ``frames`` sends one beat of kind 2 inside a row and one of kind 15
after a frame's rows, ``random`` one of kind 7 after a frame's rows, and
``wrap`` beats of kind 2 after a frame's rows (the model's drop counters).
A decode of the kind from three bits therefore leaves every trace of those
cases as it was.

Limitations
-----------

Only ``bottom`` reaches window row 67, since a band block there needs a block
row above 100. It is the longest case, and most of its cycles go to the rows
above.

Blocks leave the reader four enabled cycles apart and take four steps from N
to D, so while D waits only N can hold a block, the next one, and M, E and B
hold none. The goals of ``stall`` check this. A data register of M, E or B
that ignored the stall would change only data that belongs to no block. The
valid bits must hold, and so must N, which holds the next block: an ``m_valid``
that ignored the stall would take the block in N twice, and the bench fails
on it.

The queue cannot be full during a fill, since only a decision adds an entry
and a decision that misses needs a free entry. The ``backpressure`` case holds
the queue at three entries with the output register full while fills run.

A decision whose ``luma_frame`` differs from that of the decision before it
clears every tag, whatever the class of its block, and a band block decided
then sees no hit. Every valid tag therefore belongs to the ``luma_frame`` of
the last block decided, with windows of input frame ``luma_frame`` in the
previous pair and of ``luma_frame + 1`` in the next. No stimulus can show
whether the frame number takes part in the tag compare.
