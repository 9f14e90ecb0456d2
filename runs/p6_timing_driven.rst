.. ===========================================================================
.. p6_timing_driven.rst  Timing-driven global placement trial
.. ===========================================================================

=================================================
Run P6: timing-driven global placement (trial)
=================================================

In run R4 one internal net stayed over the 1.5 ns slew limit after routing:
XNOR ``_215183_`` into ``u_core.u_resampler.product[0][9]/D``, 1.527 ns at the
slow corner in sign-off (run SO5). The XNOR stands at (1829, 739) um, beside
the east edge of the history and coefficient SRAMs, and the register at
(1661, 877) um, on the upper edge of the history SRAM. The routed wire carries
0.12 pF, about twice what its 305 um span would give, since the SRAMs block
the lower metals between the two ends.

Cause
=====

A scratch session on R4's databases listed, for each of the 192 product
registers of the resampler, the distance from the register to the driver of
its D pin and to its Q loads. Each register has one D pin and two or three Q
loads (the accumulator and the next scan flop). The multiplier cones sit
beside the SRAMs whose read data they take, and the accumulator 150 to 300 um
away. Global placement weighted every net alike, so the registers went to the
side with more pins and left the long wire on the D side, driven by a single
gate. The path itself has +2.4 ns of setup slack, so no timing repair looked
at it, and the design repair after placement judged the net on its Steiner
estimate, without the detour around the SRAMs.

========================================  ===========  ===========
Product registers, placed database        R4           P6
========================================  ===========  ===========
D-pin driver distance, median             6.9 um       8.3 um
D-pin driver distance, 90th percentile    255 um       120 um
D-pin driver distance, largest            394 um       485 um
Registers over 200 um from the driver     23 of 192    16 of 192
========================================  ===========  ===========

Trial
=====

``flow/global_place.tcl`` was run with ``-timing_driven`` on R4's power-grid
database, then ``flow/place.tcl``, both on 8 threads in a scratch build
folder. The placer's repair inside the step stopped at first on the held DSD
delay chains (RSZ-3006, no buffer before a held load); their nets are now
held for the duration of the step, as ``flow/place.tcl`` holds them later.

::

    [INFO GPL-0106] Timing-driven: worst slack 2.473819e-10
    [INFO GPL-0107] Timing-driven: repair_design delta area: 15990.215 um^2 (+1.13%)
    [INFO GPL-1014] Final placement area: 1415266.04 (+3.38%)

=====================================  ===============  ===============
Placed database, func, ideal clocks    R4               P6
=====================================  ===============  ===============
Setup WNS, slow corner                 -0.153 ns        +0.114 ns
Setup TNS                              -0.421 ns        0.000 ns
Endpoints for setup repair             2,644            16
Buffers from the first design repair   5,969            93
Design area                            1,839,211 um2    1,830,066 um2
Global placement, wall time            101 s (4 thr.)   354 s (8 thr.)
Placement stage, wall time             781 s (4 thr.)   181 s (8 thr.)
=====================================  ===============  ===============

The step buffers the long nets as it places, so the few product registers
still far from their drivers are now fed through buffers. It does not weight
the product nets themselves, whose paths are not critical: the largest
distance grew. The ECO step that buffers a net still over the slew limit
beside its driver stays as the guard, and ``flow/slew_check.tcl`` lists the
slew of the nets into the product registers on the final database. The
timing-driven step is in the committed flow from commit 6657662; this trial's
database was not routed.
