.. ===========================================================================
.. p1_first_placement.rst  First placement on the real RTL
.. ===========================================================================

==================================
Run P1: first placement on the RTL
==================================

The flow ran synthesis, floorplan, scan replacement, power grid, global
placement with three chains stitched, repair_design and detailed placement.
No setup repair was run. Timing is at the slow corner with ideal clocks and
placement parasitics.

The worst paths were these::

    -6.680 CORE_CLK u_resampler.token_first[0][8]  -> u_resampler.accumulator[0][104]
    -1.824 CORE_CLK u_engine1.g_bank[2].state_register[23] -> u_engine1.g_bank[0].state_register[25]
    -0.404 DSD_CLK  u_output.dsd_word[12] -> dsd_data[12]  (hold, fast corner)

The accumulator path ran through about fifty nand2 and nand3 stages, a ripple
carry. The RTL writes a plain 53-bit add, which the flow maps to a
Kogge-Stone adder, but synth's fine step runs Yosys's generic abc before the
Liberty mapping, and that pass restructures the prefix network into a chain.
The engine path was made of drive-1 cells with slews up to 1.3 ns, since no
setup repair had run. The DSD outputs lacked about 0.4 ns of hold delay with
four delay cells.

Fixes for the next run: SYNTH_ARGS = -noabc, setup repair in the place stage
and six delay cells per DSD output.

======================  =======  =======
Figure                  P1       P2
======================  =======  =======
Setup WNS, func (ns)    -6.680   -0.831
Setup TNS, func (ns)    -6769.9  -2.899
Engine update (ns)      -1.824   +0.378
======================  =======  =======

The P2 engine figure is from run P3, which repeats P2 with new port budgets.
