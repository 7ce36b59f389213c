Clock tree of revision 2
========================

The tree was built on revision 2's placed database (variant ``base``) with
leaves of at most six sinks, a 60 um cluster diameter and buffers every
100 um, then repaired for setup and hold at both corners after the SDC was
read again with ``::clock_tree_built`` set. The first build put the eight SRAM
clock pins and the ten clock gates on a macro tree of their own (``Clock net
"core_clk" for macros has 18 sinks``). ``flow/cts_prepare.tcl`` now takes the
SRAM clock pins off the net before the build, and ``flow/cts.tcl`` hangs each
on the nearest register leaf (22.7 to 199.1 um away) before repair.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs on a macro tree
     - SRAMs on register leaves
   * - core_clk WNS
     - -0.504 ns
     - -0.504 ns
   * - core_clk TNS, failing endpoints
     - -22.05 ns, 65
     - -22.07 ns, 63
   * - mem_clk WNS
     - 1.639 ns
     - 1.639 ns
   * - fetch loop to registers
     - -0.347 ns
     - -0.350 ns
   * - fetch loop to the window SRAM addresses
     - 3.254 ns
     - 3.383 ns
   * - worst hold (fast corner)
     - 0.01 ns
     - 0.01 ns

The edge detector's E register still ends the worst paths, 0.18 ns worse than
at placement once the clock arrivals are real. The fetch loop's worst path
now runs from one tag's match register through the hit and the stall, and
then, because synthesis moved the stall's select ahead of the registers into
the compare keys, through the key select and the 18-bit compare into another
match register::

    u_fetch_ctrl.tags[11].match$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)    2.858
    ...
    _58456_/Y (sg13g2_nor4_2)                                     9.578
    u_fetch_ctrl.tags[19].match$_DFF_PN0_/D                       -0.350 slack (VIOLATED)

Both led to revision 3: the east magnitudes are formed for every east
candidate before the row select, and both lookahead compares are registered
with the select after the registers.

A trial that removed the 67 ``rebuffer`` chain cells after the tree's repair
and repaired again by sizing alone ended at -0.55 ns, so the tree stage keeps
its repair as it is.
