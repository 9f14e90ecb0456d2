.. ===========================================================================
.. p4_final_trial.rst  Placed trial netlist on the last RTL
.. ===========================================================================

=============================================
Run P4: placed trial netlist on the last RTL
=============================================

Run P4 repeats run P3 after the TDM port's slot write was changed to constant
part-selects (the netlist Yosys reads from the RTL had evaluated the variable
one as unknown in simulation). The flow, constraints and settings are those
of P3.

The figures are given below, against P3.

==================================  ==========  ==========
Figure                              P3          P4
==================================  ==========  ==========
Logic cells                         57,146      57,038
Core side (um)                      1,849       1,846
Die side (um)                       2,559       2,556
Utilization after repair            54%         54%
Setup WNS, func (ns)                -0.196      -0.209
Setup TNS, func (ns)                -6.781      -0.243
Setup WNS, shift (ns)               +11.507     +11.212
Engine update path (ns)             +0.378      +0.677
Worst SRAM read path (ns)           +0.445      +0.442
Hold WNS, fast corner (ns)          -0.299      -0.302
Hold WNS, both corners (ns)         -0.721      -0.729
==================================  ==========  ==========

The worst setup path is now the MAC accumulator
(``u_resampler.token_first`` to ``accumulator``), within the -0.365 ns
target. Hold is repaired after the clock tree, which has not been built.
``p4_timing_func.txt`` holds the engine update path and the ``u_coef3`` read
path. Not run: clock tree, routing, extraction, sign-off timing.
