.. ============================================================================
.. run01_first_place.rst  First placement of every level
.. ============================================================================

==========================
Run r01: first placement
==========================

1 What was run
==============

The first synthesis of every level at BUCKETS = 1,024 was taken through
floorplan, power grid, scan swap and stitch, and global placement, with the
outlines solved for 62% (banks) and 68% (selector) starting utilization.
Global routing was run on the placed database to judge congestion. The
cell counts below are from that synthesis and that placement.

=============  ==================  ===============  =============
Level          Synthesized cells   Placed cells     Flops
=============  ==================  ===============  =============
shp_bank       51,657              65,130           7,501
shp_selector   14,033              16,032           5,092
shp_top        8,226               not counted      2,588
=============  ==================  ===============  =============

Placement added about 23% at the bank and 14% at the selector (tree and
repair buffers are not in yet). Four banks, the selector and the top come
to about 286,500 placed cells, so BUCKETS stays at 1,024, which lands
nearest the planned 290,000. At 512 buckets the bank synthesized to 32,266
cells, which would leave the design near 190,000.

2 What failed and why
=====================

The bank missed setup by 470 ps. The worst paths ran from the wheels'
search result through about 45 logic levels into the controller's state:

.. code-block:: text

   g_wheel[*].u_wheel.found_bucket -> adders -> u_ctrl.backend_state
   needs a 1,121 ps period

It was also badly congested, with 54% of the die over capacity and M3 at
95% of its tracks. A trial at 50% utilization still overflowed 19,036
tracks, so the floorplan alone does not make this netlist route.

The selector overflowed only in its vertical layers (M3 155%, M5 161%,
against M4 35% and M6 10%), because the outline was a 35.6 um strip, 117 um
tall, set by a 40 um spine. Its worst paths were the jump decision
(-107 ps) and the credit update (-92 ps). Its 5,092 flops did not fit the
four chains of 1,024.

The top missed by 84 ps on the scan outputs, which were timed in func mode,
and by 39 ps on the register block's read data from the bank responses.

3 Fixes that followed
=====================

- Selector and top: the jump compares are registered a cycle earlier, each
  bank's credit debit is precomputed, bank responses land in a local
  register, and the departure counter is split into halves. The selector
  has six scan chains.
- Scan outputs are gated with scan_en in the stitch, so they are constant in
  func mode.
- Bank: the search, current-bucket and lookahead paths are being
  pipelined, and the head write masks pre-decoded into registers.
- Floorplan: the spine is widened so that the selector is near square.

4 Not checked
=============

No clock tree, routing or extraction was run. Hold was not judged.
