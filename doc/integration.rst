.. ============================================================================
.. integration.rst  Notes for chip integration of the shaper
.. ============================================================================

=================================
Lenzburg-SHP Integration Notes
=================================

1 Block
=======

The shaper is one hardened block, shp_top, which contains four copies of
the bank partition shp_bank and one selector partition shp_selector. It
schedules the 4,096 tunnels of one 400G egress pipeline, and the gateway
uses four instances of it. The function is given in the Lenzburg-SHP
Shaper Specification and the ports in the Lenzburg-SHP Shaper Interface.

2 Hand-off views
================

The views below are built for shp_top, shp_bank and shp_selector from a
clean checkout by make views, and stand in build/views/LEVEL.

=========  ==============================================================
View       Content
=========  ==============================================================
GDS        routed layout, with the partitions and macros merged into the
           top
LEF        abstract with pins, obstructions and power pins
Liberty    timing views at the slow, typical and fast corners, each
           written with that corner alone loaded
netlist    routed Verilog netlist
SPEF       extracted parasitics
SDC        constraints by mode (func and shift)
=========  ==============================================================

Each timing view gives as its clock tree path the mean latency of the
level's registers at that corner, the point from which the port budgets
count, and the top's clock tree is balanced to it. Every partition holds
its outputs for 25 ps after that point and counts on the same at its
inputs (section 10.5 of the specification). Chip timing should use the
views of all three levels, or flat timing with the SPEF of each.

3 Ports
=======

The block's pins are placed by interface as shown below. The external
delays and the time left inside the top are given in the Lenzburg-SHP
Shaper Specification, section 10.5.

=================  ====================================================  =======  =====
Interface          Ports                                                 Clock    Edge
=================  ====================================================  =======  =====
activation         act_valid, act_ready, act_data[31:0]                  clk      west
requeue            rq_valid, rq_ready, rq_data[31:0]                     clk      west
departure          dep_valid, dep_ready, dep_data[15:0]                  clk      west
egress credit      egr_credit[15:0]                                      clk      east
register port      reg_req, reg_write, reg_addr[15:0], reg_wdata[31:0],  reg_clk  north
                   reg_ack, reg_rdata[31:0]
core clock, reset  clk, rst_n                                                     south
register clock,    reg_clk, reg_rst_n                                             north
reset
scan               scan_en, scan_mode, scan_in[58:0], scan_out[58:0]              south
=================  ====================================================  =======  =====

The queue manager sits next to the west edge. Its round trip from a
departure to the matching requeue sets the highest departure rate, as
given in the Lenzburg-SHP Shaper Interface, section 3.3.

4 Clocks and resets
===================

clk and reg_clk are asynchronous to each other. The clock enters at the
south edge of the spine, and the register port clock at the north edge.
Both resets are asynchronous at the pin and are synchronized inside the
block. Their minimum lengths, and the behaviour of each reset alone, are
given in the Lenzburg-SHP Shaper Interface, section 7.

5 Scan
======

The block has 59 scan chains, with chain 58 on reg_clk and the others on
clk. The chain mapping is given in the Lenzburg-SHP Shaper Specification,
section 9. Each stage of a chain inverts, so a chain with an odd number of
flops returns its input inverted. Every scan_out bit is 0 in func mode. In
shift mode scan_en and scan_mode are 1 and both clocks run at 100 MHz.
scan_en and scan_mode are not timed, so the tester should change
them only while the clocks are stopped. scan_mode also lets the reset pins
act without their synchronizers.

6 Keep-out
==========

A 30 x 30 um area, centered 35 um north of the center of the block's
outline, is left for the chip's process-voltage monitor. The block places
no cells in it and no wires on M1 to M7. M8 and M9 are not blocked. The
position in block coordinates is given in the Lenzburg-SHP Shaper
Specification, section 10.2.

7 Power
=======

The block has one power domain, with the nets VDD and VSS. The partitions have their power
pins on M6. The top carries power on M8 and M9 and routes signals up to
M7. The top's grid is fed at the chip's bumps through source points along
the M9 strap under each 16 um pad, at the bump pitch assumed in the
Lenzburg-SHP Shaper Specification, section 10.6. That section also gives
the macro power and the share of the IR-drop limit between the levels.

8 Open items
============

These points are open at the time of writing:

- The bump pitch of 50 um is assumed and must be confirmed by the chip.
- The kit gives the macros' Liberty at the typical corner only, so macro
  timing at the slow and fast corners is an estimate.
- The state of each level's sign-off is kept in the repository's README,
  with the run and commit of each figure.
