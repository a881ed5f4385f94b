..
   ============================================================================
   README.rst
   Run records of the physical flow
   ============================================================================

==========
Run Record
==========

Each decisive run of the flow has a record beside this file, with report
lines, a layout or density picture and notes. Timing is at SS (0.63 V,
100 C) with 5% derates and 27 ps of setup uncertainty, scan flops and clock
gates in; placement runs use placement parasitics and ideal clocks. The runs
are summarized in the following table.

=======================  =======  =====  ===========  ==========  ===========  ===========  =======  ==========
Run                      Commit   Stage  WNS (ps)     TNS (ps)    Hold (ps)    Overflow     DRC      Cell area
=======================  =======  =====  ===========  ==========  ===========  ===========  =======  ==========
lane-place-65k           ca97db1  place  -7.4         -111.0      -10.6        1.24% tiles  none     8,661 um2
lane-place-50k           ca97db1  place  -29.0        -69.6       -4.8         1.91% tiles  none     6,968 um2
top-place-chain          ca97db1  place  -635.4       -457,832    4.5          73.5% tiles  none     2,493 um2
top-place-prebuffer      b39b747  place  -158.8       -41,233     4.1          not run      none     2,612 um2
lane-place-groups        9c276f9  place  +1.9         0.0         -7.6         1.84% tiles  none     7,014 um2
top-place-slices         3ceae97  place  +8.0         0.0         3.9          not run      none     3,038 um2
lane-cts-tree            351b8b0  cts    +6.2         0.0         13.8 (FF)    none         none     7,349 um2
lane-route-first         f294ca9  route  -18.8        -61.0       -6.4 (FF)    none         1        7,449 um2
lane-route-gap           08b9697  grt    -31.8        -238.4      13.5 (FF)    none         not run  7,459 um2
lane-route-balanced      78937dd  route  -5.5         -10.8 (SO)  -2.6 (FF)    none         0        7,536 um2
top-route-strip          6bb006e  route  -238.4       -75,255.1   -39.3 (FF)   none         0        see record
lane-route-split         a298467  eco    +6.6 (SO)    0.0 (SO)    +8.0 (SO)    none         0        7,541 um2
top-route-pipeline       2872e07  eco    -235.5 (SO)  see record  -63.8 (SO)   none         0        4,258 um2
lane-clean-base          773b76a  eco    +3.7 (SO)    0.0 (SO)    +8.5 (SO)    none         0        7,543 um2
top-route-closure        0d9bd65  eco    +4.0 (SO)    0.0 (SO)    +7.5 (SO)    none         0        see record
lane-final-first         f2f82c4  eco    -83.6        -608.1      +7.9 (FF)    none         0        see record
top-route-trunk-rule     0e33249  route  -44.3        -156.2      -66.9 (FF)   none         0        see record
lane-final-copies        f4945d5  eco    -7.8 (SO)    -11.5 (SO)  +7.3 (SO)    none         0        see record
clean-base (top)         26f9742  eco    -2.7 (SO)    -2.7 (SO)   passes (SO)  none         0        see record
clean-final (top)        952ceb7  eco    passes (SO)  0.0 (SO)    -20.8 (SO)   none         0        see record
clean-base-patch         8432c18  eco    +7.9 (SO)    0.0 (SO)    +10.5 (SO)   none         0        see record
route-resistance (top)   a4b0f05  route  -41.1        -119.7      -49.1 (FF)   none         0        see record
route-resistance (lane)  7419d0a  eco    -3.9 (SO)    -3.9 (SO)   +7.5 (SO)    none         0        see record
clean-both (base lane)   3264929  eco    +3.2 (SO)    0.0 (SO)    +9.6 (SO)    none         0        7,542 um2
clean-both (final lane)  3264929  eco    -3.2 (SO)    -3.2 (SO)   +8.1 (SO)    none         0        8,256 um2
clean-both (base top)    8d3cc4c  route  -41.0        -139.5      -22.7 (FF)   none         0        see record
clean-both (lane a78)    a78ffce  grt    -24.6        -174.7      +11.1 (FF)   none         not run  see record
clean-both (final a78)   a78ffce  eco    -0.6 (SO)    -0.6 (SO)   +8.2 (SO)    none         0        8,272 um2
lane-clock-model base    63e23d4  grt    -29.8        -57.2       +13.9 (FF)   none         not run  see record
lane-clock-model base    879a70a  grt    -48.5        -94.0       +11.6 (FF)   none         not run  see record
lane-clock-model final   879a70a  grt    +2.7         0.0         +14.0 (FF)   none         not run  see record
lane-clock-model base    bdc92ee  grt    -0.2         -0.2        +14.0 (FF)   none         not run  see record
lane-clock-model final   bdc92ee  grt    -1.4         -2.2        +13.5 (FF)   none         not run  see record
lane-clock-model base    bdc92ee  eco    +12.0 (SO)   0.0 (SO)    +10.4 (SO)   none         0        7,674 um2
lane-clock-model final   bdc92ee  eco    +7.8 (SO)    0.0 (SO)    +9.3 (SO)    none         0        8,225 um2
lane-clock-model top b.  bdc92ee  grt    -11.6        -29.1       -42.4 (FF)   none         not run  see record
lane-clock-model top f.  bdc92ee  grt    -14.6        -89.9       -52.3 (FF)   none         not run  see record
lane-clock-model top b.  bdc92ee  eco    +24.3 (SO)   0.0 (SO)    +9.2 (SO)    none         0        3,875 um2
lane-clock-model top f.  bdc92ee  eco    +15.6 (SO)   0.0 (SO)    +8.0 (SO)    none         0        3,978 um2
rebuild-6547f55 base     6547f55  eco    +12.0 (SO)   0.0 (SO)    +10.4 (SO)   none         0        7,674 um2
rebuild-6547f55 final    6547f55  eco    +7.8 (SO)    0.0 (SO)    +9.3 (SO)    none         0        8,225 um2
rebuild-6547f55 top b.   6547f55  eco    +24.3 (SO)   0.0 (SO)    +9.2 (SO)    none         0        3,875 um2
hold-recovery base       972aea3  eco    +14.2 (SO)   0.0 (SO)    +10.3 (SO)   none         0        7,672 um2
hold-recovery final      972aea3  eco    +9.4 (SO)    0.0 (SO)    +10.0 (SO)   none         0        8,218 um2
hold-recovery top b.     893ef3e  eco    -26.6 (SO)   -41.7 (SO)  +9.8 (SO)    none         0        3,966 um2
hold-recovery top f.     972aea3  eco    +4.4 (SO)    0.0 (SO)    +9.3 (SO)    none         0        3,992 um2
channel-runs base        b8724fe  eco    +10.3 (SO)   0.0 (SO)    +8.6 (SO)    none         0        7,671 um2
channel-runs final       b8724fe  eco    +9.4 (SO)    0.0 (SO)    +10.0 (SO)   none         0        8,218 um2
channel-runs top b.      b8724fe  grt    -6.3         -48.8       -33.3 (FF)   none         not run  see record
channel-runs top f.      b8724fe  grt    -1.0         -1.6        -74.4 (FF)   none         not run  see record
channel-runs top b.      b8724fe  eco    +21.0 (SO)   0.0 (SO)    +9.7 (SO)    none         0        3,963 um2
channel-runs top f.      b8724fe  eco    +17.7 (SO)   0.0 (SO)    +8.0 (SO)    none         0        3,992 um2
reset-lead base          a068d27  eco    +14.2 (SO)   0.0 (SO)    +10.3 (SO)   none         0        7,672 um2
reset-lead final         a068d27  eco    +9.4 (SO)    0.0 (SO)    +10.0 (SO)   none         0        8,218 um2
reset-lead top b.        a068d27  grt    -9.6         -93.1       -91.3 (FF)   none         not run  see record
reset-lead top f.        a068d27  grt    -3.1         -3.6        -83.2 (FF)   none         not run  see record
reset-lead top b.        a068d27  eco    +22.0 (SO)   0.0 (SO)    +9.1 (SO)    none         0        3,907 um2
scan-enable-tree top b.  551b5b4  grt    -11.9        -45.3       -91.2 (FF)   none         not run  see record
scan-enable-tree top f.  551b5b4  grt    -7.3         -7.3        -83.5 (FF)   none         not run  see record
scan-enable-tree top b.  551b5b4  eco    +23.7 (SO)   0.0 (SO)    +7.3 (SO)    none         0        3,907 um2
scan-enable-tree top f.  551b5b4  eco    +21.7 (SO)   0.0 (SO)    +9.7 (SO)    none         0        4,004 um2
scan-enable-tree top b.  fe7c3be  eco    +12.6 (SO)   0.0 (SO)    +8.6 (SO)    none         0        3,915 um2
scan-enable-tree top f.  fe7c3be  eco    +20.4 (SO)   0.0 (SO)    +9.5 (SO)    none         0        4,013 um2
handoff-extr. lane b.    b18cb98  views  +14.2 (HO)   0.0 (HO)    +10.3 (HO)   not run      not run  see record
handoff-extr. lane f.    b18cb98  views  +9.4 (HO)    0.0 (HO)    +10.0 (HO)   not run      not run  see record
handoff-extr. top b.     b18cb98  views  +12.6 (HO)   0.0 (HO)    +8.6 (HO)    not run      not run  see record
handoff-extr. top f.     b18cb98  views  +20.4 (HO)   0.0 (HO)    +9.5 (HO)    not run      not run  see record
=======================  =======  =====  ===========  ==========  ===========  ===========  =======  ==========

Figures marked SO come from the sign-off command (extracted at each corner
in its own session), those marked HO from the hand-off's timing summaries
(one corner a session on the hand-off's own extraction of that corner, hold
the worst of the three corners); the others from the flow's own reports. Hold is read at
SS before any hold repair, except where FF is named, which
is after hold repair at the fast corner. Overflow is the global placer's
estimate of overflowed routing tiles at placement and the global router's
after it. At the top it counts net boxes over the lanes and reads high. Routed
runs give the sign-off figures, and DRC there is the count of router markers.
Cell area leaves out macros, well taps and fill.
