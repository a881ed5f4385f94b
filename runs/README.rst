..
   ============================================================================
   README.rst
   Run records of the physical flow
   ============================================================================

==========
Run Record
==========

Each decisive run of the flow has a record beside this file, with report
lines, a density picture and notes. Timing is at SS (0.63 V, 100 C) with
placement parasitics, 5% derates and 27 ps of setup uncertainty, ideal
clocks, scan flops and clock gates in. No run has reached routing, so there
is no DRC count yet. The runs are summarized in the following table.

=====================  =======  ==========  ===========  =========  ============  =====  ==========
Run                    Stage    WNS (ps)    TNS (ps)     Hold (ps)  Overflow      DRC    Cell area
=====================  =======  ==========  ===========  =========  ============  =====  ==========
lane-place-65k         place    -7.4        -111.0       -10.6      1.24% tiles   none   8,661 um2
lane-place-50k         place    -29.0       -69.6        -4.8       1.91% tiles   none   6,968 um2
top-place-chain        place    -635.4      -457,832     4.5        73.5% tiles   none   2,493 um2
top-place-prebuffer    place    -158.8      -41,233      4.1        not run       none   2,612 um2
=====================  =======  ==========  ===========  =========  ============  =====  ==========

Hold is read at SS before any hold repair. Overflow is the global placer's
estimate of overflowed routing tiles; at the top it counts net boxes over the
lanes and reads high. Cell area leaves out macros and well taps.
