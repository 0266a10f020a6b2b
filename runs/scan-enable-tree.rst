A scan-enable tree of its own (tried, not kept)
===============================================

``cells.rst`` counts 977 buffers and inverters between the port ``scan_en`` and the 4,865 scan-enable
pins of the layout of ``make finish`` at 05017ec, up to 27 cells deep, where a tree of at most eight
loads a driver needs 699 cells in 5 levels. The net is untimed in the functional mode and the flow leaves
it free, so the placement's timing-driven global placement and the repairs of each stage buffer it for
the fanout, slew and load limits only.

One trial built the tree in ``flow/place.tcl`` right after the first (untimed) global placement, in a
checkout and build folder of their own, from the flow of commit bcfbc5b: the loads were split in two
along the longer side of their bounding box, each part a whole number of groups of eight, down to
groups of eight pins; a buffer at each group's centre drove it (``sg13g2_buf_1`` for the pins,
``sg13g2_buf_2`` one level up, ``sg13g2_buf_4`` above), and the buffers were grouped again level by
level up to the port, 698 buffers in 4 levels. The buffers were held with ``set_dont_touch``; without
that the repairs took them out and built their own tree again.

``make place`` at 8 threads then gave, against the same flow without the trial:

.. list-table::
   :header-rows: 1

   * - figure at placement
     - repairs' tree (flow of bcfbc5b)
     - own tree (trial)
   * - cells from ``scan_en`` to the pins
     - 881, 24 deep
     - 1,428, 16 deep
   * - placed cells
     - 47,759
     - 49,057
   * - setup slack, ``clk`` group, slow corner
     - +0.01 ns
     - -0.17 ns

The held buffers could not be resized, so the repairs added 730 repeaters on their nets for slew and
load, and the placement lost setup slack on the Z-memory capture paths. The trial was not kept. The
repairs' tree stays, with its 278 cells over the plain fanout-8 count listed in ``cells.rst``.
