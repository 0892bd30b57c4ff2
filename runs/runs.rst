.. ============================================================================
.. runs.rst  Table of layout runs
.. ============================================================================

==============
Layout runs
==============

1 Runs
======

Each row is one run of a level, with the stage it reached and the figures
that the flow reported there. Slack is at the SS corner with 5% derates
and 25 ps setup uncertainty, before parasitic extraction. Overflow is the
global router's total at the end of that stage. Runs that decided
something have a record of their own, named in the last column.

=====  ============  ==========  ========  =========  ======  ========  =====  =================  ===================
Run    Level         Stage       WNS (ps)  TNS (ns)   Hold    Overflow  DRC    Area (um x um)     Record
=====  ============  ==========  ========  =========  ======  ========  =====  =================  ===================
r01    shp_bank      placement   -470      -951       n/a     244,437   n/a    171.72 x 140.40    run01_first_place
r01    shp_selector  placement   -107      -11.0      n/a     170,411   n/a    35.64 x 116.64     run01_first_place
r01    shp_top       placement   -84       -0.52      n/a     16,622    n/a    386.69 x 295.92    run01_first_place
=====  ============  ==========  ========  =========  ======  ========  =====  =================  ===================
