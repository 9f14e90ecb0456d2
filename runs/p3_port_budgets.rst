.. ===========================================================================
.. p3_port_budgets.rst  Placed timing with the final port budgets
.. ===========================================================================

===========================================
Run P3: placed timing with the port budgets
===========================================

Run P3 repeats P2 with spi_miso and scan_out budgeted at 0 ns in func. It is
the placed result of the trial netlist: 57,146 logic cells at
INTEGRATOR_WIDTH 24, a core of 1,849 um and a die of 2,559 um, 52%
utilization at the floorplan and 54% after repair.

The timing is summarized below (slow corner for setup, fast for hold, ideal
clocks, placement parasitics, 5% derates and the locked uncertainties).

==================================  =========
Figure                              P3 (ns)
==================================  =========
Setup WNS, func                     -0.196
Setup TNS, func                     -6.781
Setup WNS, shift                    +11.507
Hold WNS, fast corner               -0.299
Hold WNS, worst over both corners   -0.721
Engine update path                  +0.378
SRAM read, u_hist                   +0.787
SRAM read, u_coef0 to u_coef3       +0.525, +0.598, +0.578, +0.445
SRAM read, u_eb0 to u_eb3           +1.178, +1.079, +0.838, +0.684
==================================  =========

The setup WNS is within the target of -0.365 ns (5% of the period). The worst
setup path is a configuration register (``u_registers.override``) into the
resampler's group state. The hold misses are SRAM data-input hold at
``u_hist`` and at the elastic-buffer write ports, which are repaired after the
clock tree. The excerpt in ``p4_timing_func.txt`` (run P4) holds the engine update
path and one SRAM read path.

Not run: clock tree, routing, extraction and sign-off timing.
