..
   ============================================================================
   lane-final-first.rst
   First layout of the final revision's lane
   ============================================================================

=================================================
Run lane-final-first: the final lane, first build
=================================================

The final revision's lane (RTL of commit 2083512, precoding decoder, error
flags and burst counters behind `REVISION_FINAL`) was built from an empty
build folder with `make revision=final THREADS=6 lane-gds lane-views` at
commit f2f82c4, into the base revision's outline, pins and SRAM placement
(the floorplan scripts take fixed sizes, not a derivation from the
netlist). It synthesized to 54,141 cells against 50,450 at base.

=============  ========
Stage          Time
=============  ========
synthesis      138 s
floorplan      22 s
power grid     57 s
placement      469 s
clock tree     507 s
route          2,234 s
ECO round      about 1,650 s
=============  ========

Results
-------

The following table gives the flow's figures (SS setup, FF hold, one
extraction for both corners).

========================  ==============  ==============
Figure                    Route stage     ECO round
========================  ==============  ==============
Setup WNS                 -40.3 ps        -83.6 ps
Setup TNS                 -132.5 ps       -608.1 ps
Hold at FF                -5.4 ps         +7.9 ps
Router markers            0               0
========================  ==============  ==============

Global route read -60.8 ps before its repair and -6.8 ps after, with no
overflow. The ECO round made setup worse. Its worst paths all start at the
threshold register `thresh[20]` and end at the preliminary slicer's
`p_data` registers (-83.6 ps to `p_data[18]`). In the final revision the
error flags compare against the same thresholds, so the threshold bits
fan out further than at base. The cause was not examined further.

The floorplan check reads 56.53% utilization on the placed final lane
(band 55 to 59%, specification section 6), and the outline comparison of
the routed base and final lanes passes (die, core, 424 pins, 2 SRAMs).

What went wrong or was not done
-------------------------------

- The ECO session stopped after writing the final database, netlist and
  SPEF, in its report step, because its script was edited while it ran.
  The round's outputs were kept, and `7_eco.odb` was restored from
  `6_final.odb` (the same design with the written netlist's net names).
- A second ECO round on the final lane was started to read setup again and
  stopped after 40 minutes in repair, to free the machine for the top's
  sign-off. Its figures do not exist.
- No sign-off run, no timing views and no final top were made from this
  lane.

.. image:: lane-final-first.png
   :width: 240
