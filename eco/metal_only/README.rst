Metal-only band threshold revision
==================================

These files make the band threshold revision on metal and via layers alone,
by rewiring spare cells that stand within 250 um of every register and SRAM
pin. They need the spare plan, tie sharing, placement repair and
routed-database stage of commit ``7e97a31``, which the build no longer uses,
so they are kept here outside the build and CI and are run in a checkout of
that commit, where they stand at these paths:

.. list-table::
   :header-rows: 1

   * - file here
     - path at ``7e97a31``
     - run there by
   * - ``band_threshold.tcl``
     - ``eco/band_threshold.tcl``
     - ``make eco-layout``
   * - ``check_spares.tcl``, ``check_spares_test.sh``
     - ``scripts/``
     - ``make check-spares``, ``make check-spares-test``
   * - ``gds_diff.py``
     - ``scripts/``
     - ``make mask-diff``

That revision was laid out on three bases and was not signed off. Its run
record is ``runs/metal_eco.rst``.
