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
and 25 ps setup uncertainty, before parasitic extraction up to global
route and on the flow's own extraction at the final stage. From r08 on,
the final stage is timed by OpenSTA on that extraction, one corner a
session, and hold is the worse of SS and FF. Hold is in ps where the stage
reports it. DRC is the detailed router's count of faults. The r02 bank row
is a trial without the scan stitch. Overflow is the global router's total
at the end of that stage. Runs that decided something have a record of
their own, named in the last column. Rows of stage sign-off give the
sign-off command's own figures.

=====  ============  ==========  ========  =========  ======  ========  =====  =================  ===================
Run    Level         Stage       WNS (ps)  TNS (ns)   Hold    Overflow  DRC    Area (um x um)     Record
=====  ============  ==========  ========  =========  ======  ========  =====  =================  ===================
r01    shp_bank      placement   -470      -951       n/a     244,437   n/a    171.72 x 140.40    run01_first_place
r01    shp_selector  placement   -107      -11.0      n/a     170,411   n/a    35.64 x 116.64     run01_first_place
r01    shp_top       placement   -84       -0.52      n/a     16,622    n/a    386.69 x 295.92    run01_first_place
r02    shp_bank      global rt.  -5        n/a        -0.6    102       n/a    171.7 x 140.4      run02_spine_and_wheels
r02    shp_selector  global rt.  +0.4      0.0        -6.5    1,394     n/a    71.28 x 59.40      run02_spine_and_wheels
r03    shp_bank      global rt.  -60.8     -4.59      +0.1    63,906    n/a    167.40 x 151.20    run03_scan_twelve
r03    shp_selector  global rt.  +0.4      0.0        -6.5    1,394     n/a    72.36 x 60.48      run03_scan_twelve
r03    shp_top       global rt.  +27.8     0.0        +10.0   178       n/a    411.91 x 315.36    run03_scan_twelve
r04    shp_bank      global rt.  -60.8     -4.59      +0.1    63,906    n/a    167.40 x 151.20    run03_scan_twelve
r04    shp_selector  global rt.  +0.4      0.0        -6.5    1,394     n/a    72.36 x 60.48      run03_scan_twelve
r04    shp_top       global rt.  +20.8     0.0        +9.9    1,284     n/a    411.91 x 315.36    run03_scan_twelve
r05    shp_bank      global rt.  -8.1      n/a        +3.0    17        n/a    167.40 x 151.20    run05_detailed_routing
r05    shp_selector  global rt.  -3.5      n/a        -7.8    0         n/a    72.36 x 60.48      run05_detailed_routing
r05    shp_bank      detail rt.  n/a       n/a        n/a     17        1,044  167.40 x 151.20    run05_detailed_routing
r05    shp_bank      final       +6.1      n/a        +0.2    87        0      167.40 x 151.20    run05_detailed_routing
r05    shp_top       detail rt.  n/a       n/a        n/a     12        1,718  411.91 x 315.36    run05_detailed_routing
r06    shp_selector  final       +2.2      n/a        +1.2    0         0      72.36 x 60.48      run06_clocks_and_budgets
r06    shp_top       final       +89.7     0.0        +6.9    5         0      411.91 x 315.36    run06_clocks_and_budgets
r07    shp_bank      final       -17.4     -0.20      +1.4    40        0      167.40 x 151.20    run07_signoff
r07    shp_selector  final       +3.2      0.0        -0.4    0         0      72.36 x 60.48      run07_signoff
r07    shp_top       final       +32.0     0.0        +6.9    8         0      411.91 x 315.36    run07_signoff
r08    shp_bank      final       +0.6      n/a        +9.3    91        0      167.40 x 151.20    run08_grid_and_checks
r09    shp_bank      sign-off    -4.3      n/a        +8.4    n/a       0      167.40 x 151.20    run09_clean_signoff
r09    shp_selector  sign-off    +8.4      0.0        +9.9    n/a       0      72.36 x 60.48      run09_clean_signoff
r09    shp_top       sign-off    +44.7     0.0        +5.4    n/a       0      411.91 x 315.36    run09_clean_signoff
r10    shp_bank      sign-off    +5.1      n/a        +7.2    n/a       0      167.40 x 151.20    run10_closure
r10    shp_selector  sign-off    +8.4      0.0        +9.9    n/a       0      72.36 x 60.48      run10_closure
r10    shp_top       sign-off    +37.3     0.0        +4.6    n/a       0      411.91 x 315.36    run10_closure
r11    shp_bank      sign-off    +5.1      n/a        +7.2    n/a       0      167.40 x 151.20    run11_release
r11    shp_selector  sign-off    +8.4      0.0        +9.9    n/a       0      72.36 x 60.48      run11_release
r11    shp_top       sign-off    +37.3     0.0        +4.6    n/a       0      411.91 x 315.36    run11_release
r12    shp_bank      final       +14.2     0.0        +4.9    0         0      171.72 x 154.44    run12_paced_advance
r12    shp_selector  final       +4.3      0.0        +10.1   3         0      72.36 x 98.82      run12_paced_advance
r12    shp_top       final       +110.8    0.0        +12.1   1         0      420.55 x 321.84    run12_paced_advance
r13    shp_bank      sign-off    +11.0     0.0        +9.8    0         0      171.72 x 154.44    run13_signoff
r13    shp_selector  sign-off    +4.7      0.0        +9.7    0         0      72.36 x 98.28      run13_signoff
r13    shp_top       sign-off    +103.6    0.0        +11.1   0         0      420.55 x 321.84    run13_signoff
r14    shp_bank      sign-off    +11.0     0.0        +9.8    0         0      171.72 x 154.44    run14_release
r14    shp_selector  sign-off    +4.7      0.0        +9.7    0         0      72.36 x 98.28      run14_release
r14    shp_top       sign-off    +103.6    0.0        +11.1   0         0      420.55 x 321.84    run14_release
r14b   shp_bank      sign-off    +11.0     0.0        +9.8    0         0      171.72 x 154.44    run14b_release
r14b   shp_selector  sign-off    +4.7      0.0        +9.7    0         0      72.36 x 98.28      run14b_release
r14b   shp_top       sign-off    +103.6    0.0        +11.1   0         0      420.55 x 321.84    run14b_release
r15    shp_bank      sign-off    +11.0     0.0        +9.8    0         0      171.72 x 154.44    run15_release
r15    shp_selector  sign-off    +4.7      0.0        +9.7    0         0      72.36 x 98.28      run15_release
r15    shp_top       sign-off    +56.5     0.0        +9.0    1         0      420.55 x 321.84    run15_release
r19    shp_bank      sign-off    +6.6      0.0        +8.9    11        0      171.72 x 154.44    run19_release
r19    shp_selector  sign-off    +8.5      0.0        +9.7    0         0      72.36 x 98.82      run19_release
r19    shp_top       lvs fail    +101.4    0.0        +12.0   0         0      420.55 x 321.84    run19_release
r21    shp_bank      sign-off    +6.6      0.0        +8.9    11        0      171.72 x 154.44    run21_release
r21    shp_selector  sign-off    +8.5      0.0        +9.7    0         0      72.36 x 98.82      run21_release
r21    shp_top       sign-off    +101.4    0.0        +12.0   0         0      420.55 x 321.84    run21_release
r22    shp_bank      sign-off    +1.3      0.0        +0.9    68        0      171.72 x 154.98    run22_release
r22    shp_selector  sign-off    +5.4      0.0        +9.2    0         0      72.36 x 99.36      run22_release
r22    shp_top       sign-off    +94.2     0.0        +9.2    2         0      420.55 x 322.92    run22_release
r23    shp_bank      sign-off    +1.3      0.0        +0.9    68        0      171.72 x 154.98    run23_release
r23    shp_selector  sign-off    +5.4      0.0        +9.2    0         0      72.36 x 99.36      run23_release
r23    shp_top       sign-off    +94.2     0.0        +9.2    2         0      420.55 x 322.92    run23_release
r24    shp_selector  sign-off    +13.2     0.0        +6.7    0         0      72.36 x 102.06     run24_release
r24    shp_bank      sign-off    +1.5      0.0        +5.2    40        0      171.72 x 154.98    run24_release
=====  ============  ==========  ========  =========  ======  ========  =====  =================  ===================
