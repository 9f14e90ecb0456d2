.. ===========================================================================
.. s2_scan_checks.rst  Scan shift and four-state reset on the placed netlist
.. ===========================================================================

===================================================
Run S2: scan shift and reset checks, placed netlist
===================================================

Run P5 repeats run P4 after the lockup latches' nets were given names of their
own (the written netlist had an instance and a net of the same name, which
Icarus rejects). Its timing equals P4's. ``make check-scan`` and
``make check-xcheck`` then ran on ``build/flow/place.v``.

The chains traced from the netlist are listed below.

=====  ==========  ==============  ==================
Chain  Scan flops  Lockup latches  Buffers on the path
=====  ==========  ==============  ==================
0      3,036       3               212
1      3,036       3               112
2      3,035       2               109
=====  ==========  ==============  ==================

The shift check holds ``test_mode``, ``scan_en`` and ``rst_n`` at 1, clocks
``core_clk`` at 40 ns for 6,080 cycles and compares each ``scan_out`` with its
``scan_in`` delayed by the chain length. Its patterns hold all six soft-reset
bits at 1 for 72 edges while every flop's reset pin is watched::

    chain 0: length 3036, 3044 bits compared, 0 misses
    chain 1: length 3036, 3044 bits compared, 0 misses
    chain 2: length 3035, 3045 bits compared, 0 misses
    soft reset bits all 1 after 72 edges, 0 clears during shift
    scan shift place.v: PASS, chains of 3036/3036/3035 flops shift intact, no clear during shift (560 s)
    reset xcheck place.v: PASS, 69 outputs and control bits known in and after reset (16 s)

Each check was also run on a damaged copy of the P4 netlist and failed: two
SCD connections swapped (1,523 mismatches), one SCD tied to 0 (1,522), a reset
pin driven by a soft-reset bit (2,869 clears during shift), and one control
flop's reset tied high (``run`` unknown in reset).

Not checked: cell delays (the flops get a 0.1 ns output delay in a wrapper),
the placement of lockup latches at each change of clock domain, and capture.
