..
   ============================================================================
   rebuild-6547f55.rst
   Run record: both revisions rebuilt from an empty folder at commit 6547f55
   ============================================================================

===============
rebuild-6547f55
===============

Purpose
-------

Both revisions built again by `make signoff` from an empty build folder on
a fresh clone of commit 6547f55 (flow at 8 threads for base and 6 for
final, sign-off at `-j 8`, as in run lane-clock-model), on a machine of
the same kind whose earlier build folders were gone. The run repeats run
lane-clock-model with the same stage inputs, so that its figures can be
compared, and it gives the databases for the release runs at one commit.

The rebuild's sign-off figures equal run lane-clock-model's, so its layout
pictures stand for this build too; no new picture was drawn:

.. image:: lane-clock-model-top-base.png
   :width: 600

Flow stage times
----------------

Seconds, as `make signoff` printed them. The two makes ran side by side
and, from the tops' sign-off on, beside other runs.

==========================  ==========  ==========
Stage                       base        final
==========================  ==========  ==========
lane synthesis              96          109
lane placement              216         239
lane tree                   275         294
lane route                  1,150       1,435
lane ECO                    969         1,085
top tree (five sessions)    784         773
top route                   1,092       1,119
top ECO (two rounds)        1,904       2,152
==========================  ==========  ==========

The final make took 11,464 s from an empty folder to its end.

Sign-off
--------

`make signoff` signed off each level with `--record`. The figures written
to `runs/signoff.csv` are the ones already there from run lane-clock-model
(the file is unchanged), so the rebuild reproduced that run exactly:

::

   SIGNOFF PASS lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=326.39 ... setup_slack_ns=0.024266 hold_slack_ns=0.009193 ...
   SIGNOFF PASS lane-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final make's top sign-off was killed by the kernel's out-of-memory
killer (8.2 GB resident) while a second build and a release run shared
the machine; the make went on to its checks and ended with `failed:
top-signoff checks`. The top's sign-off was then run again by hand in the
same folder (`signoff run signoff/top.toml -D revision=final -j 4
--record`), and was killed the same way (10.3 GB resident) beside two
release runs and the base make's checks. The final top's release run
below is its only sign-off on this build.

The base make ended with every step passed (14,500 s from an empty
folder): its own checks read flat setup +12.0 ps at SS and hold +9.2 ps
at FF in func mode, shift-mode hold +35.3 ps at SS and +9.2 ps at FF,
worst insertion 518.5 ps, SLVT share 9.57% of the whole and idle power
6.67%, the figures of run lane-clock-model.

Own checks
----------

The final revision's checks, as the make ran them (`make checks` stopped
at the first failure; it now runs with `-k`):

::

   FAIL  ss           -23.8        -52.9       23.2          0.0
   PASS  ff           148.7          0.0        8.0          0.0
   PASS  build/final/lane/6_final.def matches build/base/lane/6_final.def: die (0.0, 0.0, 75.006, 223.02), core (0.54, 0.54, 74.466, 222.48), 424 pins, 2 macros
   PASS  build/final/top/6_final.def matches build/base/top/6_final.def: die (0.0, 0.0, 706.32, 260.28), core (0.54, 0.54, 705.78, 259.74), 1761 pins, 8 macros

The flat setup miss is the one of run lane-clock-model, to the tenth of a
picosecond: the engine's `arm[6]` to lane 6's `capture_arm` register.

What the lane's timing view leaves out
--------------------------------------

OpenSTA's `write_timing_model` builds a view's arcs without the SDC's
timing derates. On a small block (ten buffers into a flop behind three
clock buffers, `tests/view_margins/run.sh`), a wrapper timed through the
view read the setup and hold slack of its input 14.0 ps better than the
block timed flat with the same 5% derates. The top's flow and its
sign-off time every path into a lane through such a view, so both miss
the derate on the lane's own cells, wires and clock tree, while the flat
check (`scripts/flat_timing.py`) applies it.

The views of this build's routed lanes were written again with the
margins of `flow/view_margins.tcl` (slack from each input with and
without the derates, from an ideal launch at the port):

=====  ======  =====  ========================  ========================
Lane   Corner  Ports  Setup margin, mean / max  Hold margin, mean / max
=====  ======  =====  ========================  ========================
base   SS      271    19.5 / 26.8 ps            19.4 / 26.6 ps
base   TT      271    14.5 / 19.6 ps            14.9 / 20.3 ps
base   FF      271    11.7 / 15.5 ps            12.1 / 16.2 ps
final  SS      272    21.9 / 33.3 ps            21.4 / 32.4 ps
final  TT      272    16.4 / 23.9 ps            16.4 / 24.4 ps
final  FF      272    13.2 / 18.7 ps            13.3 / 19.2 ps
=====  ======  =====  ========================  ========================

The final lane's `cap_arm` input carries 32.2 ps at SS, and its
`scan_in[7]` 29.2 ps. Run lane-clock-model's per-lane table read lane 6's
boundary setup through the view at +23.4 ps; with the margin that is
-8.8 ps, against -23.8 ps flat. The missing derate accounts for 32 of the
47 ps between view and flat on that path; the other 15 ps are not
explained. The base lane's margins (26.8 ps at most) are why its top's
view-based setup (+24.3 ps) reads 12.3 ps better than its flat setup
(+12.0 ps).

From commit 16944a6 on, the lane's views carry these margins
(`scripts/view_margins.py` adds them to each input's setup and hold
arcs), so the top's flow closes against them. That change rebuilds both
tops; its build is not part of this record.

Release runs
------------

`signoff run --release` (own `--out` for each) on this build, at commit
6547f55:

::

   SIGNOFF PASS lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lane-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record checks compared the figures with `runs/signoff.csv` and
passed. At the top (`-j 4`):

::

   SIGNOFF PASS top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   SIGNOFF PASS top-final: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=340.97 ... setup_slack_ns=0.015619 hold_slack_ns=0.008014 ...
