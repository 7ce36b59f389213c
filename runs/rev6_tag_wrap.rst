RTL revision 6: tag clear at every decision, on the release 1.1 flow
====================================================================

The window tags of ``occ_fetch_ctrl`` hold the 4-bit input frame number
``luma_frame`` modulo 16, the ``ty`` and the ``tx`` of a window. Up to
revision 5 the tags were cleared only in a band decision whose
``luma_frame`` differed from that of the last band block decided. After 16
input frames without a band block, or on the band threshold revision with
narrow bands only, the old tags matched the same number again, and a block
was matched on the picture of 16 input frames before. Revision 6 (commit
``54ce046``) tracks the ``luma_frame`` of every decision and clears the tags
at any decision whose ``luma_frame`` differs from that of the decision
before it. The reference model does the same. The twelve locked base cases
are unchanged. ``eco_change`` now fetches in its third frame, and the new
cases ``wrap`` and ``eco_wrap`` fail on the fetch controller of ``7e97a31``:

.. code-block:: text

   cycle 22799: result 4080: expected cycle 22899 data 611b00001b0f0f1f00000000, seen cycle 22799 ...
   BENCH FAIL

With ``wrap`` as the base's extra bench, sign-off's mutant check fails on
that fetch controller (``run test=wrap of anguilla_occ_tb does not pass on
the RTL``) and passes on revision 6, where the draw catches 27 of 30 and 17
of 20. The layout goes back to the flow of release 1.1 (``89a4ce2``), which
is the last one that signed off. Every run below used ``THREADS=8``.

First layout (build r20, ``54ce046`` and ``cb39bfa``)
-------------------------------------------------------

Timing-driven global placement stopped in its rebuffering pass:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin _62242_/X: wire step options empty

``_62242_`` is the ``mem_clk`` reset bypass mux, which drives
``mem_rst_sync_n``. The flow already holds ``scan_en`` and ``test_mode`` at 0
there for the same message in an earlier layout. Commit ``cb39bfa`` keeps the two
synchronized reset nets ``dont_touch`` for that step only. ``repair_design``
after global placement buffers them, as before.

The placement then ran through. At global route the repair ended at
-0.017 ns on the flow's estimate with one failing endpoint (release 1.1:
+0.002 ns) and met hold at +0.021 ns with 151 buffers, with no overflow.
Detailed routing ended with 0 violations, and its 22 antenna violations
were repaired. The routed-database rounds finished the base at +0.148 ns
core_clk setup (``make report``).

``make check-tree`` stopped the sign-off:

.. code-block:: text

   clock_tree: worst sink slew 226.8 ps on leaf eco_clock_820521, limit 150.0 ps, 1 leaves over

The first routed-database round gives far registers behind a clock gate a
clock buffer at their centre. On ``u_win_align.rows[5].prev_clk`` it took
three registers, two at the SRAM edge (y = 106 and 129 um) and one at
y = 314 um, so one buffer drove 240 fF of wire. A sign-off without DRC and
the function groups on this base passed 20 groups and failed only
``clocks`` (226.34 ps at ``u_win_align.rows[5].prev_row[79]``, 1 of 6,356
pins), with setup +0.148 ns and hold +0.086 ns.

Commit ``204f215`` groups the far registers of a net before buffering,
each group within 60 um of its first register. Here that split the three
registers into two groups (``eco_clock_8`` and ``eco_clock_9``) and changed
no other buffer.

Base of ``204f215`` (build r21)
-------------------------------

Only the routed-database rounds read the changed script, so r21 took r20's
synthesis-to-route databases and ran ``make finish`` from them.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``b9bcdbd``)
     - r20
     - r21
   * - placed cells (``scripts/cell_classes.tcl``)
     - 796,661 um2
     - 797,296 um2
     - 797,358 um2
   * - utilization with the SRAMs
     - 51.79%
     - 51.81%
     - 51.81%
   * - hold buffers
     - 5,895 um2
     - 9,977 um2
     - 10,026 um2
   * - worst clock pin at typical (``make check-tree``)
     - 127.2 ps
     - 226.8 ps
     - 136.7 ps
   * - core_clk setup at slow (``make report``)
     - +0.185 ns
     - +0.148 ns
     - +0.147 ns
   * - fetch loop to registers, to the window SRAM addresses
     - +0.338, +2.198 ns
     - +0.148, +2.023 ns
     - +0.147, +2.039 ns
   * - mem_clk setup
     - +1.306 ns
     - +1.311 ns
     - +1.314 ns

The worst path of the fetch loop starts at ``u_fetch_ctrl.advanced`` and
runs through the front-end enable to ``u_edge_detect.m_fg_d[14]``.

A second build from an empty ``build/`` at ``204f215`` (r22) gave the same
cell classes to the square micron and the same detailed-route wire length
in every iteration, so r21 stands for what ``make signoff`` builds from a
clean checkout.

Sign-off of the base
~~~~~~~~~~~~~~~~~~~~

``make signoff`` in r21 ran the base's recorded sign-off:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 4874 s
   SIGNOFF PASS anguilla_occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.147 ns at slow (``u_fetch_ctrl.advanced`` to
``u_edge_detect.m_fg_d[14]``), hold +0.102 ns at fast, clock slew
134.89 ps at typical, static IR drop 0.167% (2.01 mV), 50.66 mW on the
workload, worst slew 0.5434 ns at an SRAM ``A_DIN`` (at most 0.5952) and
280.9 fF of 300. The scan flush passed. The layout check failed once:

.. code-block:: text

   clknet_5_20_0_u_win_align.rows\[1\].prev_clk has 12 sinks
   FAIL  clock fanout: 1916 buffer and inverter nets, largest fanout 12 (...), limit 8

That net clocks three flops and a clock buffer, and the antenna repair of
the routed-database rounds had put eight diodes on it. Sign-off's
``electrical`` (4 of 8) and ``make check-tree`` count fanout as Liberty
does, without diodes. Commit ``cb8adc5`` leaves diodes out of the layout
check's sink counts; on the same database the check then passed (largest
fanout 8), as did ``make check-pins`` (540 of 540) and ``make xcheck``.
That the changed count still fails on a net with more than eight real
sinks was not shown on a database.

Band threshold revision
-----------------------

On the r20 base, ``make eco-layout`` (4 threads) took the spares and moved
the compare as in release 1.1, rerouted 52 nets without violations and
reached +0.12 ns setup and +0.10 ns hold after its second round. That
preview was not signed off.

On the r21 base the revision reached +0.14 ns setup and +0.10 ns hold in
the flow, and ``make check-tree`` and ``frozen`` passed, but its recorded
sign-off failed:

.. code-block:: text

   FAIL  equiv   fail registers: 5 of 6347 registers' next states differ from the synthesised netlist: u_band_sizer.d_class[1], u_result.entries[0].header[17], ...
   FAIL  gatesim fail final/test=eco_workload: ... expected cycle 540 data 106e000b..., seen cycle 540 data 106c000b...
   SIGNOFF FAIL anguilla_occ_eco (not signed off): 25 passed; failed: gatesim, equiv, rtl, power, ir

The script had found only two sinks on the class net:

.. code-block:: text

   band threshold: place18548/A takes the gated class
   band threshold: 1 pins moved to the gated class, 0 gates copied, 1 kept

``place18548`` is the first of a chain of placement buffers that feeds
both the decision logic and the result headers' multiplexer. The script
judges a sink by the registers that its gates reach within three levels,
and counted the buffers as levels, so the headers lay out of reach and the
whole chain was gated. The reported class (result bit 81) then read 0 for
narrow bands. ``power`` and ``ir`` failed only because their workload run
failed on the netlist. Commit ``32bd9d0`` counts only logic gates; on the
same base the script then moved 4 pins, copied 3 gates (two of them
buffers of the chain) and kept 2. Its sign-off (the same ``make
eco-signoff``, 6 threads) came closer but failed the same groups:

.. code-block:: text

   FAIL  equiv   fail registers: 1 of 6347 registers' next states differ from the synthesised netlist: u_result.entries[0].header[17]
   FAIL  gatesim fail final/test=eco_workload: ... expected cycle 544 data 106b000c..., seen cycle 544 data 1069000c...
   FAIL  rtl     fail registers: 109 of 6350 registers' next states differ from the RTL: u_result.entries[0].header[17], ...

Traced back from that register, its data input is
``a21o(q, ..., nor3(tail[0], tail[1], n))``, where ``n`` comes from the
decision logic through ``_62222_`` (``nor2``): synthesis folded the queue
entry's write enable and the reported class into the same gates, so no sink
of the class net is a data use alone, and any gate that the script moves
onto the gated class also changes the header. Judging sinks by the
registers that they reach cannot separate the two here.

The header term (``5476883`` to ``8705475``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``5476883`` stops separating them. Every use of the class except
the D register's own hold path moves to the gated class, so each entry's
``header[17]`` loads ``w ? gated class : q`` with the revision's write
enable ``w``. The class differs from the gated class only for a narrow
band, which the revision decides as a block without a band and pushes
whenever ``decide`` holds, so each entry's bit 17 now ORs in
``class & narrow & decide & tail == entry``, from new gates. On the edit
applied to the base's final database without routing (OpenROAD, the
script alone), sign-off's ``equiv`` and ``rtl`` passed in 14 s and 88 s;
the 13 ``d_prev_x_bg`` registers without partner were gone with the
difference.

Three layouts of the revision followed on the r21 base, each with ``make
eco-layout THREADS=6``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - script
     - flow after the second round
     - sign-off
   * - ``5476883``
     - setup +0.11 ns, hold +0.10 ns
     - ``equiv``, ``rtl``, ``gatesim``, ``power``, ``ir`` passed;
       ``electrical`` failed: the idle term's ``nor4_2`` drove its 1.1 mm
       wire at 3.47 ns of slew (limit 2.51), and the result's tail bits
       had a fanout of 10 (limit 8). Stopped during DRC.
   * - ``83a06bd``
     - setup -0.06 ns, hold +0.10 ns
     - ``slack`` failed, -0.059 ns from ``u_config.band_threshold[1]``
       to ``u_edge_detect.m_a_x[9]``: the narrow term's gate beside
       ``pass_active`` hung a 760 um wire on the compare's last ``nand2_2``
       (183 fF, 0.89 ns of slew) on the fetch decision's worst path.
       Stopped during DRC.
   * - ``8705475``
     - setup +0.13 ns, hold +0.10 ns
     - see below

``83a06bd`` gives the idle and narrow terms a ``buf_4`` each for their long
wires and feeds each tail bit to one inverter, whose second inverter gives
the entries the true bit (fanout 8). ``8705475`` reads the compare's wide
output through a ``buf_4`` beside the compare. The script now adds 18
cells for the header term.

Sign-off of the revision at ``8705475``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: images/rev6_eco_8705475.png
   :alt: Band threshold revision of RTL revision 6 at 8705475, cells by kind

``make eco-signoff THREADS=14`` on that layout (r21) passed everything:

.. code-block:: text

   clock_tree: worst sink slew 136.7 ps on leaf clkbuf_5_5_0_u_win_align.rows\[1\].prev_clk, limit 150.0 ps, 0 leaves over
   PASS  electrical   19 of 19 items passed, 127 s
   PASS  slack        39 of 39 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  gatesim      10 of 10 items passed, 204 s
   PASS  frozen       5 of 5 items passed, 254 s
   PASS  rtl          6 of 6 items passed, 531 s
   PASS  lvs          11 of 11 items passed, 772 s
   PASS  drc          3 of 3 items passed, 9097 s
   SIGNOFF PASS anguilla_occ_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SCAN FLUSH PASS
   LAYOUT CHECK PARTIAL (spare cells not judged)
   check_pins: passed
   ECO CHECK PASS
   XCHECK PASS

The layout check judges no spare cells on a revision (``CHECK_SPARES=0``),
since the revision takes some of them; every other item of it passed
(clock fanout at most 8, 51.8% utilization). One deck of the kit's extra
DRC rules set the DRC time, 9,097 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (recorded sign-off)
     - base, ``204f215``
     - revision, ``8705475``
   * - setup at slow
     - +0.147 ns
     - +0.126 ns
   * - hold at fast
     - +0.102 ns
     - +0.102 ns
   * - clock slew at typical
     - 134.89 ps
     - 134.90 ps
   * - cell area, utilization
     - 797,358 um2, 51.81%
     - 797,661 um2, 51.82%
   * - static IR drop
     - 0.167% (2.01 mV)
     - 0.167% (2.01 mV)
   * - power on the workload
     - 50.66 mW (``workload``)
     - 49.28 mW (``eco_workload``, threshold 4)
   * - cells added and moved
     -
     - 28 and 11 (39 of 400)
   * - fetch loop (``make report``)
     - +0.147 ns, +2.039 ns
     - +0.126 ns (from ``u_fetch_ctrl.advanced``), +0.909 ns

``runs/signoff.csv`` holds both revisions' figures as these runs wrote
them. The release runs on the same layouts passed too: ``make
release-base`` at ``5476883`` and ``make release-eco`` at ``7aec150``, each
``SIGNOFF PASS`` in every group (DRC 552 s and 608 s, without the kit's
extra rules, which a release leaves out above 10,000 cells).

Layout check test on the finished base (build r22)
--------------------------------------------------

The base was rebuilt from an empty ``build/`` at ``2216981``, whose flow
files are those of ``204f215`` (``make finish THREADS=8``, about 2 h 50 min on
this machine). ``make check-layout`` on its ``6_final.odb`` ended ``LAYOUT
CHECK PASS`` with cells of 797,358 um2, as in build r21. ``make
check-layout-test`` with the scripts of ``e894a84`` then judged three
planted copies (3 passed, 0 failed)::

    diodes: clknet_leaf_6_mem_clk now has 7 real sinks and 2 diodes
      PASS  clock fanout: 1916 buffer and inverter nets, largest fanout 8 (...), limit 8
    over:   clknet_leaf_6_mem_clk now has 9 real sinks and 0 diodes
      FAIL  clock fanout: 1916 buffer and inverter nets, largest fanout 9 (clknet_leaf_6_mem_clk), limit 8
    unit:   clknet_7_62_0_core_clk_regs now has 7 real sinks and 0 diodes
      FAIL  config and fetch leaves: 1 of 179 over 6 sinks, largest 7 sinks, 0 flops off the tree

On the base's ``4_cts.odb`` of the same build the three cases came out the
same, and with both diode tests of ``scripts/check_layout.tcl`` changed to
count diodes (a scratch copy, not committed) the ``diodes`` case failed.
