.. ===========================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ===========================================================================

=========================
Leyburn-DSD Design Review
=========================

1 Findings
==========

The architecture plan, which became the Leyburn-DSD Specification, was read
against the requirements three times, for ordinary operation, for limits,
errors and mode changes, and for its timing, area and power budgets. Each fault
below was shown with a concrete case, and the plan was changed before design
work began. A second reading of the corrected plan found S1 to S4. The fixes
are part of the Leyburn-DSD Specification, and the behaviour at the pins is
given in the Leyburn-DSD Interface.

The findings are listed in the table below. The last column names the bench
run, unit bench, model test, flow run or sign-off run that covers each fault,
with its result and the run that gave it. The nine chip-level bench runs
passed on the RTL in run B2 (``signoff --only lock,design,bench``), and all
eleven (deskew and regroup added) passed again in the whole sign-off run SO8,
which also ran them on the synthesized netlist and on the final netlist of
run R7 (gatesim, 22 of 22 items). All twelve (deskew_same added) passed in
run SO9 of release 1.0.1 on the RTL and on the netlists of run R8, whose
layout is byte-identical to R7's (gatesim, 24 of 24 items). Timing figures from run P3 come from placement with ideal clocks and are
estimates. Those of run SO8 come from sign-off's own extraction of the
layout of run R7, a clean ``make signoff``. Unit bench and model test results
come from one run of each, which the run table does not name. What has not
run is marked planned.

Run SO8 did not sign the design off. Its verdict is SIGNOFF OPEN: its two
failing checks fail only on faults of the command (the slew at the bond-pad
pins of the output pads, and the layer check), which concern no finding
below (Leyburn-DSD Integration Notes, section 8).

+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| Id   | Failing case                             | Severity  | Fix                                        | Covered by                                 |
+======+==========================================+===========+============================================+============================================+
| R1   | Mirroring word (k, t) to (63-k, 31-t)    | serious   | Words n = 0 to 1,023 hold p[n] and p[n+1]. | Model test test_fold over every n: passed. |
|      | interpolated phase 40.5 of tap 20        |           | An index n of 1,024 or more reads word     | Resampler unit bench, phase 63 with full   |
|      | between phases 39 and 40, and the        |           | 2046-n with its halves swapped, and n =    | history: passed. Bench run exact_256 with  |
|      | interval from phase 63 to phase 0 of the |           | 2,047 reads the low half of word 0 with 0  | phase 63: passed (runs B2, SO8).           |
|      | next tap had no word at all.             |           | beside it.                                 |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| R2   | With only a value and a slope per        | serious   | A next-sample register per channel is      | Bench runs workload (no underrun, load     |
|      | channel, a 256x segment of 356.8 core    |           | filled during the round, and all channels  | 72.82%) and identity: passed (runs B2,     |
|      | cycles either waits for all sixteen      |           | move it into value and slope together at   | SO8).                                      |
|      | results (529 cycles) or lets pair 0      |           | the segment boundary.                      |                                            |
|      | change slope about 224 cycles before     |           |                                            |                                            |
|      | pair 7, so identical channels differ.    |           |                                            |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| R3   | A 48 kHz frame is 2,854.17 core cycles,  | serious   | A ratio override holds a group's step and  | Bench runs exact_256 and exact_64 on the   |
|      | so a tracker count is 2,854 or 2,855     |           | phase at programmed values for bit-exact   | RTL: passed (runs B2, SO8). The same runs  |
|      | depending on the capturing edge, which   |           | runs. Runs with the trackers active are    | on the synthesized and final netlists      |
|      | differs between RTL and netlist. One     |           | checked against tolerances.                | (sign-off gatesim): passed (run SO8).      |
|      | count changes an LSB and the loop then   |           |                                            |                                            |
|      | diverges, so bit-exact netlist runs      |           |                                            |                                            |
|      | fail.                                    |           |                                            |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| R4   | Members skewed by exactly half a frame   | serious   | Members must lie within half a frame less  | Input unit bench deskew and deskew2 (-63   |
|      | early and late present the same FSYNC    |           | one BCLK period of the reference. The      | and +63 BCLK): passed. Bench run identity: |
|      | phase, and near that skew the pairing    |           | offset is fixed once when a port is        | passed (runs B2, SO8).                     |
|      | flips with synchronizer timing.          |           | admitted.                                  |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| R5   | A port reset cleared only the write end  | serious   | Each domain reset covers both ends of its  | Input unit bench lost (ports 0 and 2 reset |
|      | of its buffer. With the read pointer at  |           | buffer, pointers and synchronizers,        | in traffic): passed. Port resets in        |
|      | 300 the reader saw 212 words and read    |           | through a reset synchronizer in each       | exact_256 with the read pointer below and  |
|      | stale ones, and at 100 it saw 412, more  |           | clock. A port is admitted again only after | above 256 words: passed (runs B2, SO8).    |
|      | than exist. The output reset had the     |           | its new write pointer has arrived, and is  |                                            |
|      | same fault.                              |           | deskewed again.                            |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| R6   | A datapath reset cleared the coefficient | serious   | Only rst_n clears the coefficient banks,   | Resampler unit bench (history clear 257    |
|      | banks again, and table writes made       |           | and a datapath reset clears the history    | cycles after release, refusals): passed.   |
|      | during it were accepted and then erased, |           | only. Commits and fetches are refused and  | Datapath reset in exact_256 and refused    |
|      | which left all sixteen outputs silent.   |           | flagged while the datapath is in reset or  | writes in table: passed (runs B2, SO8).    |
|      |                                          |           | a clear runs.                              |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| R7   | The DSD pins were driven low during the  | serious   | During output reset and underrun every pin | Control unit bench (pattern in reset and   |
|      | output reset, which is a negative        |           | carries 0x69 from a DSD_CLK counter that   | underrun): passed. Output reset in         |
|      | full-scale step at every DAC channel.    |           | only rst_n resets.                         | exact_64 and the faults run: passed (runs  |
|      |                                          |           |                                            | B2, SO8).                                  |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| R8   | In scan shift, a soft-reset bit shifted  | serious   | In test_mode every reset net, the soft     | Scan shift simulation through all three    |
|      | to its active value reset the trackers,  |           | resets included, comes directly from       | chains, all six soft-reset bits at 1 for   |
|      | the resampler and 2,240 engine state     |           | rst_n.                                     | 72 edges: chains intact, no clear during   |
|      | bits in the middle of the shift.         |           |                                            | shift, on the placed netlist (run S2) and  |
|      |                                          |           |                                            | the final netlist (run R7). A reset pin    |
|      |                                          |           |                                            | driven by a soft-reset bit fails it (run   |
|      |                                          |           |                                            | S2).                                       |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| R9   | Three 3:2 levels, a 28-bit prefix add    | serious   | Loop gains are powers of two, so every     | Engine unit bench against the model:       |
|      | and a clip multiplexer gave about 7.76   |           | integrator sums at most four operands in   | passed. Engine path +0.378 ns at placement |
|      | ns with derate against 7.079 ns.         |           | two 3:2 levels. Feedback is a constant     | (run P3, ideal clocks, estimate), and      |
|      |                                          |           | plus a quantizer-gated term, the sum is    | -0.145 ns as the worst path of run SO1.    |
|      |                                          |           | two bits wider than the integrator, and    | Sign-off setup at the slow corner, worst   |
|      |                                          |           | the clip is applied by forcing gates.      | of every func path: +0.185 ns (run SO8).   |
|      |                                          |           | Selects are one-hot and replicated. The    |                                            |
|      |                                          |           | budget is 6.36 ns with derate.             |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| m1   | The earliest DSD output change is about  | minor     | Six delay cells, about 1.8 ns at the fast  | Placed hold with four cells: 0.41 ns short |
|      | 2 ns after the DSD_CLK edge at the pin,  |           | corner, sit between each DSD output        | (run P1), hence six. Sign-off hold at the  |
|      | against a 3 ns hold at the DAC.          |           | register and its pad.                      | fast corner, worst of every func endpoint, |
|      |                                          |           |                                            | the DSD outputs held to 3 ns at the pin    |
|      |                                          |           |                                            | among them: +0.093 ns (run SO8).           |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| m2   | The insertion budget lines summed to 3.5 | minor     | The raw budget is 3.3 ns, which is 3.465   | Clock check (flow/clock_check.tcl) on the  |
|      | ns, so the 5% late derate took a tree    |           | ns with derate.                            | routed, extracted database at the slow     |
|      | that met every line to 3.675 ns.         |           |                                            | corner with derates: CORE_CLK insertion    |
|      |                                          |           |                                            | 2.741 ns against 3.5 ns (run R7). It fails |
|      |                                          |           |                                            | on a damaged skew limit (make own-demo,    |
|      |                                          |           |                                            | run R7).                                   |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| m3   | Adding or removing the lowest-numbered   | minor     | A GROUP write is taken at once while ports | Bench run regroup, seven GROUP writes      |
|      | member of a running group moves its      |           | run, resets no port and keeps each port's  | while every port runs: passed on the RTL   |
|      | reference. The plan said the other       |           | offset (Interface, section 9.5). A host    | and on the synthesized and final netlists  |
|      | members step by up to half a frame; the  |           | changes membership only while the group is | (runs SO8, SO9). The lowest-member case    |
|      | RTL moves them by whole frames when the  |           | stopped, or resets a moved port so that it | with an offset from another group is read  |
|      | joining port's offset was fixed in       |           | is paired again.                           | from the RTL and not run.                  |
|      | another group.                           |           |                                            |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| m4   | A 28-bit sum of four 28-bit operands     | minor     | The sum is two bits wider than the         | Model test                                 |
|      | loses its carry, so a full integrator    |           | integrator.                                | test_sum_fits_two_bits_above_width, W = 24 |
|      | plus a full-scale input wraps before the |           |                                            | to 32: passed. Overload with instability   |
|      | clip sees it.                            |           |                                            | resets in faults: passed (runs B2, SO8).   |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| m5   | Loading 1,024 words over SPI at 10 MHz   | minor     | Runs load only the words that they use,    | Bench run table, which loads only the      |
|      | takes about 6.5 ms (0.9 M core cycles)   |           | after the clear. One run loads and reads   | words it needs: passed (runs B2, SO8). The |
|      | in every run.                            |           | back table words.                          | nine bench runs take 15.6 s of Verilator   |
|      |                                          |           |                                            | time (run B2).                             |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| m6   | At 24 bits the input must lose LSBs to   | minor     | The specification derives the formats for  | Formats for W = 24 to 32 in the            |
|      | keep loop headroom, which the plan did   |           | every width from 24 to 32.                 | specification. Model tests at W = 24, 28   |
|      | not say for other widths.                |           |                                            | and 32: passed. Bench and gate-level runs  |
|      |                                          |           |                                            | at W = 24: passed (run SO8).               |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| m7   | Counting the 16-bit FIFO word as the     | minor     | The tracker's output event is the output   | Input unit bench tracker and tracker_low:  |
|      | tracker's output event puts the step off |           | frame at fs_out.                           | passed. Bench run tracker at 64x and 256x: |
|      | by a factor of 64 or 256.                |           |                                            | passed (runs B2, SO8).                     |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| S1   | Losing or resetting the reference port   | serious   | A port with no frame for 8,192 core cycles | Input unit bench lost (reference lost and  |
|      | stopped every port of its group.         |           | is marked LOST. The reference passes to    | returned, alignment kept): passed. Bench   |
|      |                                          |           | the lowest-numbered live member with the   | run review: passed (runs B2, SO8).         |
|      |                                          |           | alignment kept, and a returning port is    |                                            |
|      |                                          |           | admitted against it.                       |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| S2   | The resampling step was open loop. A     | serious   | The reference fill is fed back on the      | Input unit bench trim (TRIM 8,192 lowered  |
|      | count error of one core cycle in 11,417  |           | step, clipped to 2^-10, which holds the    | the mean fill by 32.6 words, 32 expected): |
|      | at 192 kHz drifts the fill by about 17   |           | fill within the bound given in the         | passed. TRIM in bench run review: passed   |
|      | frames per second, so a buffer overflows |           | specification. TRIM forces a known step    | (runs B2, SO8).                            |
|      | or runs empty within seconds.            |           | error.                                     |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| S3   | While the datapath was stopped the ports | serious   | Both ends of every elastic buffer are held | Bench run review (restart after RUN = 0):  |
|      | kept writing, so their buffers           |           | in reset while the datapath or output side | passed (runs B2, SO8).                     |
|      | overflowed, and after the restart the    |           | is stopped or in reset, or DSD_CLK is      |                                            |
|      | members were no longer aligned.          |           | lost. Groups are admitted and deskewed     |                                            |
|      |                                          |           | again on restart.                          |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| S4   | Scan capture was not timed, so a         | serious   | The shift mode leaves scan_en free, so     | Shift mode timed with scan_en free, setup  |
|      | functional crossing clocked by SCAN_CLK  |           | shift and capture are both timed on        | +11.51 ns at placement (run P3, estimate). |
|      | in capture could fail hold.              |           | SCAN_CLK with no functional crossing       | Shift hold -0.018 ns after the clock tree  |
|      |                                          |           | exceptions, and hold is repaired.          | (run T2), repaired by the ECO's shift      |
|      |                                          |           |                                            | round. Sign-off in shift, worst of three   |
|      |                                          |           |                                            | corners: setup +9.617 ns and hold +0.047   |
|      |                                          |           |                                            | ns (run SO8).                              |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+

2 Release 1.1
=============

The power plan of release 1.1 was read against the requirements, the
released specification and the plan of release 1.0, before the RTL changed.
Three serious faults were shown with a concrete case each, and the plan was
changed to carry the fixes, which are part of the Leyburn-DSD Specification,
section 2.9. The findings are listed in the table below. Proof run B2 is the
run of ``make bitexact`` on the gated RTL, not the bench run B2 of section 1.

+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| Id   | Failing case                             | Severity  | Fix                                        | Covered by                                 |
+======+==========================================+===========+============================================+============================================+
| P1   | The plan counted about 6,900 core flops  | serious   | The flop count is corrected. The value and | Run PM1 measured the flops, groups, duties |
|      | on every clock cycle, where the 9,107    |           | slope rings (784 flops, duty about 0.7)    | and clock split of release 1.0.1 before    |
|      | flops less about 600 in the BCLK and DSD |           | and the resampler's read side are added as | the RTL changed (ring duty 0.757, tree     |
|      | domains and the 2,032 engine bank flops  |           | candidates, and a group of 16 or more      | cells' own power 25.19 of 38.668 mW).      |
|      | leave about 6,475. Its candidate groups, |           | flops is gated at a duty of at most 0.8.   | Sign-off's goals on the release layout:    |
|      | at the specification's duties, removed   |           | The clock target is derived from the sink  | clock 30.736 mW and total 68.764 mW, both  |
|      | about 1,850 leaf loads (28.6%). A cut of |           | count as at most 31.0 mW, and the total    | met (run SO10, typical corner, estimates), |
|      | the clock group from 38.668 to 29.0 mW   |           | stays at most 81.3 mW.                     | against 38.668 and 90.432 mW in run SO9.   |
|      | would then have needed the ungated       |           |                                            |                                            |
|      | leaves to hold 87% of the group, which   |           |                                            |                                            |
|      | leaves about 4.8 mW for the trunk, the   |           |                                            |                                            |
|      | distribution, the engine gates, the SRAM |           |                                            |                                            |
|      | clock pins, the BCLK and DSD trees and   |           |                                            |                                            |
|      | every new gate.                          |           |                                            |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| P2   | The equivalence check compares each RTL  | serious   | make bitexact proves the RTL bit-exact     | Proof run B2 on the gated RTL (c8efb85):   |
|      | with its own netlists, and the bit-exact |           | with that of 1.0.1 in functional mode,     | 884 of 884 registers matched, 19,500 of    |
|      | bench runs hold the step in override. A  |           | with every register matched by name,       | 19,500 points proven, 105 s. make          |
|      | corrected-step enable that misses a fill |           | width, clock and reset and each gated flop | bitexact-plants: a correct gating passes   |
|      | change leaves step_used 2^-16 off for    |           | modelled with its gate's enable. An        | and eight planted faults fail (tracker     |
|      | 11,417 cycles (32 segments), so frac     |           | undecided proof fails. The resampler's     | divider enable tied high, window clear     |
|      | drifts by up to 4.9e-4 of a frame and    |           | load conditions include the clear and the  | missed, hold removed, scan test enable     |
|      | every DSD stream departs from 1.0.1,     |           | table accesses, and the trackers' step     | tied high, engine enable tied high,        |
|      | while the tracker run stays inside its   |           | registers are gated only with the proof    | shifted word enable, renamed register,     |
|      | tolerances. History data-in pin flops    |           | covering them.                             | changed reset value), 433 s. The proof     |
|      | gated on an active round keep the last   |           |                                            | runs in CI's function lane (run CI12), and |
|      | pair through a datapath reset, and the   |           |                                            | the proof and plants in make signoff (run  |
|      | clear then writes that pair into all 256 |           |                                            | R9: 884 of 884, 19,500 of 19,500 in 108 s, |
|      | words, which no pin shows.               |           |                                            | PLANTS PASS in 391 s).                     |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| P3   | Sign-off caught 28 of 30 mutants against | serious   | The mutants are drawn from the first       | Run M4 on commit 9fbdef9: 26 of 30 (bar    |
|      | a bar of 26, and the chip testbench is   |           | landing of the gated RTL. Each survivor    | 26) and 19 of 20 (bar 14), one more proved |
|      | locked for the release. An enable tied   |           | gets a check in the unit bench of its      | equivalent. Survivors 6, 15, 27, 29 and 90 |
|      | high on a gated group without a hold     |           | block and stays listed with its reason.    | each fail a unit-bench check that passes   |
|      | multiplexer, such as the trackers'       |           | The design is not changed to remove a      | on the design (record of run M4). Run SO10 |
|      | corrected step, moves the step by a few  |           | survivor, and a count below the bar would  | gives the same figures, and the mutants    |
|      | 2^-16 and passes the tolerance checks.   |           | stay open with that reason.                | check passes.                              |
|      | Three such survivors would fail the      |           |                                            |                                            |
|      | check, and a unit-bench test does not    |           |                                            |                                            |
|      | raise the count of the chip bench.       |           |                                            |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+

The same reading found no fault in the setup of the clock-gate enables
(about 5.8 ns left after the uncertainty, the leaf advance with OCV and the
gate's setup, against about 1.1 ns for two gates from a flop), their hold at
the fast corner, the asynchronous and soft resets, scan shift and capture,
and the enables of the N registers, the output words and the register file.
Sign-off times every enable as a check at the gate's GATE pin, with a worst
setup of +0.796 ns and a worst hold of +0.417 ns in func (run SO10).

3 Release 1.2
=============

The clock tree plan of release 1.2 was read by one reader with no part in
it, against the requirements, the released specification, the tree script
and the kit's Liberty, and its budgets were recomputed. Two serious faults
and one minor fault were shown, and the plan carries the fixes, which are
part of the Leyburn-DSD Specification, sections 7.4 and 11. The findings are
listed below. The tree-stage trials (CT1 to CT11) and the routed runs D1 to
D5 are recorded in ``runs/ct_tree_trials.rst``; the trials' figures use
placement parasitics and are estimates.

+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| Id   | Failing case                             | Severity  | Fix                                        | Covered by                                 |
+======+==========================================+===========+============================================+============================================+
| T1   | Mixed leaf cells without dummy loads     | serious   | The tree builder gives every leaf buf_4    | Trials: the builder's own mixed sizing     |
|      | spend the skew margin. A buf_2 leaf on   |           | and no dummy loads; ``tree_size.tcl``      | spread CORE_CLK to 0.881 ns (CT3), one     |
|      | one register (0.146 ns at the slow       |           | then gives the leaves under each branch    | cell a branch net read 0.587 ns (CT7), and |
|      | corner) and a buf_4 leaf at 80 fF        |           | net one cell, the smallest of buf_4, buf_8 | with branch sizing and balancing 0.391 ns  |
|      | (0.257 ns) spread by 0.111 ns under one  |           | and buf_16 that holds 0.19 ns of clock-pin | (CT9). D1, routed from CT9, read 0.530 ns: |
|      | branch, against 0.021 ns for buf_16.     |           | slew at the slow corner on its most loaded | the tree stage's clock wire values were    |
|      | With the 5% derate the CORE_CLK skew     |           | leaf, and balances at the branch levels    | fitted to its extraction, and CT10 read    |
|      | rises from 0.478 to about 0.573 ns, and  |           | (late branches' leaves a size up, early    | 0.399 ns with them. Clock script on the    |
|      | G1 read 0.084 ns worse routed than at    |           | branches delayed). A tree goes to routing  | release database: CORE_CLK 3.234 ns of     |
|      | the tree stage.                          |           | only at a tree-stage skew of at most       | insertion and 0.516 ns of skew, against    |
|      |                                          |           | 0.5 ns.                                    | 0.478 ns in release 1.1 (own clock check   |
|      |                                          |           |                                            | of run R10, slow corner with derates).     |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| T2   | Late sinks hung after sizing load small  | serious   | The SRAM clock pins and the lockup latches | Hang list of the release run with each     |
|      | leaves: the hang cost weighs only the    |           | hang before the leaves are sized, so each  | pin's net (``runs/r10_release_1_2.rst``).  |
|      | hung pin's arrival, so an SRAM clock pin |           | leaf is sized with every load it drives.   | Clock-pin slew and skew of the release     |
|      | (52 fF) on a buf_2 leaf of four          |           | The clock muxes' test inputs (a few fF)    | run: sign-off's register clock-pin slew at |
|      | registers 300 um away delays them by     |           | hang again after sizing, at the mean of    | the typical corner 122.54 ps at worst,     |
|      | 0.12 ns and gives 0.23 ns of slew at the |           | the registers behind their mux. On the     | none over 150 ps (SO16); SCAN_CLK skew     |
|      | slow corner.                             |           | routed extraction, the first ECO round     | 0.592 ns (R10). The write clock pin of     |
|      |                                          |           | raises the leaves of any branch net with a | u_eb2's SRAM, hung on a BCLK2 branch net   |
|      |                                          |           | register clock pin over 0.185 ns of slew   | 289 um away, reads 166 ps (tree report     |
|      |                                          |           | at the slow corner and hangs the muxes'    | TM2); sign-off does not judge SRAM clock   |
|      |                                          |           | test inputs once more; slew and skew are   | pins.                                      |
|      |                                          |           | read on the routed database.               |                                            |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+
| T3   | The targets conflicted: the rest of the  | minor     | The total target is 58.5 mW, the clock     | Power of the release run against both      |
|      | chip reads 38.028 mW, so 20.0 mW of      |           | target plus 0.5 mW for the hold buffers.   | goals: clock group 15.856 mW against 20.0  |
|      | clock gives 58.028 mW against 58.0,      |           |                                            | mW, total 53.778 mW against 58.5 mW (SO16, |
|      | before any new hold buffers.             |           |                                            | estimates).                                |
+------+------------------------------------------+-----------+--------------------------------------------+--------------------------------------------+


4 Open points
=============

The following points of cover are still open:

* The mutants of the gated RTL (run M4, the draw of its first landing) are
  caught 26 of 30 over all modules, exactly at the bar of 26, and 19 of 20 in
  control logic with one more proved equivalent. The chip bench is locked, so
  the five survivors stay survivors of the mutants check, and each is caught
  by a check in the unit bench of its block. The survivors and their checks
  are listed below.

======  ==================================  ==========================================  ============================================
Number  Mutation                            Why the chip bench misses it                Unit-bench check that fails on it
======  ==================================  ==========================================  ============================================
6       Bank 7 of engine 1 never reset      The first issue after a datapath reset is   Engine, reset after activity: an integrator
                                            inactive and writes zero state              reads 01f2aa after the reset
15      Read enable of coefficient bank 2   The written word reaches ``coef_read`` in   Resampler, bank output across a write: the
        held in its write cycles            cycles whose value no tap or fetch uses,    output changes from the word read before
                                            so it is equivalent at the pins
27      Interpolator ``slope[6]`` never     The reset is held over two clock edges, so  Resampler, 1 ns reset pulse between edges:
        reset                               the ring loads 0, equivalent in functional  D of channel 6 keeps its value
                                            mode
29      Tracker 3 ``input_started`` stuck   The wrong first step after a readmission    Input, test restart: first step 0.4467
        at 1                                is replaced 121 us later, before the bench  against 0.49998
                                            reads it
90      Tracker 0 ``measured`` never reset  The bench resets the datapath after         Input, test restart: valid during the reset
                                            traffic only with every group overridden    with no window measured
======  ==================================  ==========================================  ============================================

* The equivalence of mutants 15 and 27 at the pins rests on reading the RTL
  and the kit's SRAM model, together with the runs of the record of run M4.
  No formal proof was run for either.
* The scan shift simulation of finding R8 runs without cell delays, because
  the kit's cell models give none. It shows that no soft-reset bit clears a
  register during the shift, but not a hold race in the shift, and it does
  not simulate capture. Shift and capture timing rest on the shift mode of
  sign-off (run SO10 for release 1.1).
* Bench run regroup changes group membership while every port runs (m3). The
  lowest-member case with an offset from another group is read from the RTL
  and not run. The leave-and-return sweep of bench run deskew stops DSD_CLK
  between its two GROUP writes, compares the channels of each pair with one
  another and not with the model, and runs on the 44.1 kHz family only.
* The bit-exactness proof of P2 covers functional mode only. Scan mode, the
  pad ring, the SRAM contents and the timing of the clock gates are outside
  it, and registers are compared from equal reset values.
