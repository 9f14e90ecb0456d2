.. ===========================================================================
.. p2_noabc_repair.rst  Adders kept, setup repaired
.. ===========================================================================

====================================
Run P2: adders kept, setup repaired
====================================

Run P2 added SYNTH_ARGS = -noabc, setup repair at the slow corner
(``repair_timing -setup -setup_margin 0.05``) after repair_design, and six
delay cells on each DSD output. Run P2a was the same with ABC_AREA = 0, the
delay-oriented script, in its own build folder.

The two runs compare as follows.

=====================  ==========  ==========
Figure                 P2          P2a
=====================  ==========  ==========
Logic cells            57,146      46,090
Design area (um2)      1,843,852   1,811,498
Setup WNS, func (ns)   -0.831      -4.072
Setup TNS, func (ns)   -2.899      -1171.6
=====================  ==========  ==========

P2a left the MAC accumulator at -4.07 ns and the interpolator's issue path at
-1.90 ns, so ABC_AREA = 1 stays. In P2 every core register path met. The
misses were the output ports spi_miso (-0.831 ns) and scan_out (-0.685 ns),
whose 1.5 ns output budgets on CORE_CLK left 5.6 ns for a flop, an Out4mA pad
and 5 pF. MISO is sampled by the host at least 50 ns after the SCLK edge that
moves it, and the core launches it at most 29.2 ns after that edge, so the
budget moved to 0 ns (run P3). The DSD output hold miss of P1 is gone.
