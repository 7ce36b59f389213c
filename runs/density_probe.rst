Density of both revisions
=========================

The sign-off configurations run the kit's DRC deck without its density rules,
which the command leaves out of a block unless ``[decks] density = true`` is
set. This record measures the signed-off layouts against those rules. Flow
commit ``95d4775``, RTL revision 5 (``3fe3c39``), the layouts of
:doc:`closing_rev5`, variants ``final`` and ``eco``.

The run
-------

``make density DENSITY_OF=anguilla_occ`` and ``make density
DENSITY_OF=anguilla_occ_eco``, at ``THREADS=3`` side by side, copy the
revision's sign-off configuration to ``build/density/`` with a ``[decks]``
table added (``density = true``, ``extra_rules = false``) and run
``signoff run ... --only drc``. The kit's extra rules are left out since the
recorded sign-offs run them on the same GDS; the main rules are run again.
Both runs ended ``SIGNOFF FAIL``, as expected for a GDS with no fill, the
base's DRC in 1,742 s and the revision's in 1,679 s (its lines below, abridged):

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 1679 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M2.j, M3.j, M4.j, M5.j (global, 35%)
           fail rule/M2Fil.h (15 windows), M3Fil.h (14), M4Fil.h (15), M5Fil.h (15)
           fail rule/TM1.c, TM2.c (global, 25%)
   SIGNOFF FAIL anguilla_occ_eco (not signed off): 0 passed; failed: drc

The three passing items are the GDS against the database (wires and cells)
and the deck itself; no rule of the main deck failed. The density table of
the kit's deck (``build/signoff/density-*/drc/density.log``):

.. list-table::
   :header-rows: 1

   * - layer
     - base
     - revision
     - kit's global range
   * - Activ
     - 29.84%
     - 29.84%
     - 35% to 55%
   * - GatPoly
     - 18.41%
     - 18.41%
     - at least 15%
   * - Metal1
     - 25.86%
     - 25.86%
     - 35% to 60%
   * - Metal2
     - 13.79%
     - 13.79%
     - 35% to 60%
   * - Metal3
     - 20.21%
     - 20.24%
     - 35% to 60%
   * - Metal4
     - 11.80%
     - 11.82%
     - 35% to 60%
   * - Metal5
     - 10.08%
     - 10.07%
     - 35% to 60%
   * - TopMetal1
     - 5.70%
     - 5.70%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25% to 70%

Diagnosis
---------

The flow adds filler cells and no fill shapes, so every metal layer is at
its routing density. The SRAM macros are counted with their own layout (the
density GDS keeps their cells). Two of the shortfalls can't be closed inside
the block as it is drawn:

- **Activ.** The command allows fill in the GDS only where it puts no device
  layer over a cell. An area sum over the base's final database (a one-off
  OpenROAD script over the instances' masters, not kept) gives 2,742,850 um2 of die,
  2,509,900 um2 of instances, of which 1,079,504 um2 are filler cells and
  570,676 um2 SRAMs, so 232,951 um2 (8.5%) is outside every cell. Reaching
  35% needs about 141,500 um2 more Activ, 61% of that free area, with the
  kit's spacing to every cell edge; the kit's own Activ fill pattern does not
  reach that. Decap cells, which carry Activ, break rule M1.b on this kit.
- **TopMetal2.** The block has no shapes on TopMetal2 and leaves it to the
  chip's routing over the block.

The metal layers could be filled in the block's GDS; that was not done,
since fill changes the wiring's capacitance, which the sign-off extraction
from the database would not see, and since Activ and TopMetal2 would still
fail.

What it leaves
--------------

- The kit's density rules are open on both revisions. They are global and
  800 um window rules that the chip's fill, run over the whole die with the
  block in place, has to meet; the figures above are what the block brings.
- No fill was tried, so the timing effect of block-level fill is not known.
