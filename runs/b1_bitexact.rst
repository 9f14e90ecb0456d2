.. ===========================================================================
.. b1_bitexact.rst  Bit-exactness proof against release 1.0.1
.. ===========================================================================

=====================================================
Run B1: bit-exactness proof against release 1.0.1
=====================================================

Run B1 is ``make bitexact`` followed by ``make bitexact-plants`` on commit
5f8ac81, on the shared machine beside other work (load average 7 to 11 on 15
cores). At that commit ``rtl/`` is still the RTL of 161249b, so the pass
compares release 1.0.1 with itself. The gated RTL of release 1.1 was not
proven, because it had not landed.

1 Results
=========

The proof passed in 71 s of wall time with a peak of 297 MB. Its lines are
these::

    reference: archive equal to rtl/ of 161249b
    1.0.1    flop bits   9301  clock gates  16  gated flop cells  112  SRAM cuts 9
    current  flop bits   9301  clock gates  16  gated flop cells  112  SRAM cuts 9
    registers  1.0.1 850  current 850  matched by name, clock and reset 850
    functional mode: scan_en tied to 0, test_mode left free
    equivalence points 19649, proven 19649, unproven 0
    time 70 s
    BITEXACT PASS

``equiv_simple`` proved every point and took 62 s of the proof step.

The eight plants ran side by side in 216 s, and the script ended with PLANTS
PASS. Each plant and its result are listed below.

====================  =========  ========  ==================  ========
Plant                 Verdict    Unproven  Registers matched   Time (s)
====================  =========  ========  ==================  ========
gated_tracker         PASS       0         850 of 850          78
step_enable_high      FAIL       128       850 of 850          215
clear_missed          FAIL       20        850 of 850          181
hold_removed          FAIL       128       850 of 850          216
scan_tied_high        FAIL       128       850 of 850          209
engine_enable_high    FAIL       4,080     850 of 850          120
renamed_register      FAIL       0         846 of 850          126
reset_value           FAIL       4         846 of 850          134
====================  =========  ========  ==================  ========

The unproven points are the faulty register in all four trackers: 32 bits of
``step_measured`` each for step_enable_high, hold_removed and scan_tied_high,
``input_frames`` and ``input_started`` for clear_missed, and bit 31 of
``step_measured`` for reset_value. Engine_enable_high leaves the state, run and
last registers of all 16 channel banks unproven, with the wires that alias
them (``state_bank`` and the gate enable pins). Renamed_register is proven
equal in function, and it fails on the name match alone::

    register mismatch: only in 1.0.1: u_tracker0.step_corrected (32 bits)
    register mismatch: only in current: u_tracker0.step_final (32 bits)
    register mismatch: differs: u_tracker0.step_measured: reset 0 vs 1 (bit 31)

2 Register names
================

A first version of the register match named each flop bit after one of its
wire aliases, the alias with the lowest name. In 1.0.1 that makes the bank
enables ``u_engine0.g_bank[c].u_gate.enable`` instead of
``u_engine0.gate_enable[c]``, because the gate's enable port is tied to the
register. Tying that port high in engine_enable_high removed the alias and
moved the name, so the match reported 16 registers as missing and 2 as new
although none had changed. A new gate tied to an existing register in the
gated RTL would have done the same. The match now names each bit after the
variable that its flop drives, which read_slang gives as the cell name
(``$driver$`` cells, and ``$memory`` cells for memories mapped to flops). The
results of engine_enable_high before and after are given below.

==================================  ===============  ===============
Figure                              Wire alias       Driven variable
==================================  ===============  ===============
Registers in 1.0.1                  558              850
Registers matched                   542              850
False mismatches                    18               0
==================================  ===============  ===============

3 Not checked
=============

The plant patches are written against the 1.0.1 text of ``rtl/``, and
gated_tracker is a gating of the tracker done for this run, not the release
1.1 change. The proof leaves out scan mode, the pad ring, the SRAM contents
and the RTL assertions, and it compares registers from equal reset values
(Bit-Exactness Proof Against Release 1.0.1,
section 5). The failure path was not timed alone on this
commit, and a failing plant took 120 to 216 s here beside seven others.
