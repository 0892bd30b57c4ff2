.. ============================================================================
.. run05_detailed_routing.rst  First detailed routes of every level
.. ============================================================================

=====================================
Run r05: detailed routing, all levels
=====================================

1 What was run
==============

Every level was taken from the synthesized netlist through placement,
clock tree, global and detailed route, a repair stage on the routed
database, filler cells and GDS, at 8 threads for the bank and the top and
4 for the selector. Each change below was judged on the stage it affects
and the level was run again from that stage.

2 Scan order
============

The bank's global route overflowed by 63,906 tracks, and 45% of its area
asked for more than detailed routing can fill. The scan-in nets alone came
to 320 mm of vertical half-perimeter against 28 mm horizontal, 32 um each,
because the chain order was sorted by band and then, stably, by position,
which ran every chain across all bands. Sorted by position first and band
second, each link stays inside its 5.4 um band.

=============  ==========  ===========  ==========
Level          Overflow    Setup WNS    Hold WNS
=============  ==========  ===========  ==========
shp_bank       63,906      -60.8 ps     +0.1 ps
shp_bank, new  17          -8.1 ps      +3.0 ps
shp_selector   1,394       +0.4 ps      -6.5 ps
selector, new  0           -3.5 ps      -7.8 ps
=============  ==========  ===========  ==========

3 Bank head macros and read multiplexer
=======================================

The first detailed route of the bank stopped with 1,044 faults and
unrouted nets. They lay at the pin columns of three of the eight head
macros, M4 spacing, shorts and end-of-line faults between pin wires and
the supply bars, which end 48 nm from the pin edge while the macro's M4
obstruction stops 0.1 um short of it. Moving each macro so that an M3
track and no M5 track crosses its pin column left 251 faults, now at the
read multiplexer of the four tables below the second table pair, where
global route had read 117% of capacity. A band of 55% density there moved
the fault to the area below it (77, then 158). Blocking M4 in the 0.1 um
edge strips made the router reach the pins by vias from M5 and left 452
faults.

The run that routed clean kept the pin alignment, blocked M5 over each
head macro's pin column so that every pin is reached along M4 from
outside, widened the head pair channel from 6 to 8 um, and had the placer
aim at 90% of routing capacity in place of 100%, without a density band.
It routed with 0 faults, and every later bank run did too.

4 Top gaps beside the selector
==============================

The top's first detailed route left 1,718 faults, nearly all in the 1.8 um
gaps between the selector and the south banks and at the selector's top
corners. The hold and slew buffers that the repairs put on the 246 nets
between a south bank and the selector stood outside the gaps, which hold
no cells, so each such net crossed its gap twice. These nets are now kept
free of buffers, their hold is budgeted inside the partitions (section 10.5
of the specification), and the top routed with 0 faults.

5 Not checked here
==================

The figures above come from the flow's own reports at two corners with
its extraction. The sign-off runs of run r06 give the judged figures.
