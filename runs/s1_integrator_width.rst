.. ===========================================================================
.. s1_integrator_width.rst  Trial synthesis and the integrator width
.. ===========================================================================

============================================
Run S1: trial synthesis and integrator width
============================================

The whole chip was synthesized by the flow's ORFS settings at the time
(ABC_AREA = 1, flat, Yosys's generic abc pass still on) at three integrator
widths, each from a copy of the RTL with only ``INTEGRATOR_WIDTH`` changed.
Logic cells are counted from ``synth_stat.txt`` with buffers, ties, pads and
macros aside.

The counts are listed below.

=====  ============  ======
Width  Logic cells   Flops
=====  ============  ======
24     60,256        9,123
28     62,077        9,459
32     64,313        9,783
=====  ============  ======

No width comes within 10% of the planned 31,000 cells, so the smallest, 24,
was taken. The size comes from the resampler (about 16,000 cells for two
24x24 MACs, the coefficient interpolation and the table fold), the
interpolator's sixteen parallel boundary adders (13,085 cells in unit
synthesis), the four trackers' serial dividers and the scheduler.

Two area changes followed. The interpolator's boundary update now walks the
sixteen channels through one adder pair (13,085 to 6,348 cells in unit
synthesis), and the resampler's multipliers are Baugh-Wooley trees reduced by
column (17,613 to 16,325). With Yosys's generic abc pass off (run P2), the
final RTL gives 57,146 logic cells at width 24 (run P3), 1.84 times the plan.

Not done: a shared multiplier or Booth rows in the resampler, which would cut
further but change the round schedule.
