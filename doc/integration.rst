.. ===========================================================================
.. integration.rst  Pads, clocks, start-up and views for the integrator
.. ===========================================================================

=============================
Leyburn-DSD Integration Notes
=============================

1 Device
========

Leyburn-DSD is a flat chip in IHP SG13G2 on a square die of 2,556 um, with a
ring of 65 pads of the kit's I/O library, a bond pad on TopMetal2 in front of
every pad and the kit's seal ring. Four TDM ports bring sixteen channels on
their own bit clocks, and sixteen DSD data pins leave on the clock of the DAC.
The core runs on its own 137 MHz clock and resamples every group of ports to
the output rate, so the board clocks need no fixed relation. A host sets the
device up and loads its filter table over SPI.

The pins, formats and registers are given in the Leyburn-DSD Interface and the
architecture in the Leyburn-DSD Specification. The figures below come from the
layout of run R7, a clean ``make signoff`` of release 1.0, and from the
sign-off run SO8 on that layout. Release 1.0.1 rests on run R8, one clean
``make signoff`` with sign-off run SO9 inside it. Its layout is
byte-identical to R7's and SO9 gives every figure of SO8 again, so each
figure named after R7 or SO8 holds for release 1.0.1 as well. Release 1.1
gates the clock of the register groups that load seldom, with the same
pins, outline and function. Its layout differs, so its power, clock and
timing figures come from run R9, one clean ``make signoff`` of commit
5e5ca93, and from the sign-off run SO10 inside it. The design is not signed
off, for the reasons given in section 8.

2 Pad ring
==========

2.1 Outline
-----------

The outline of run R7 is given below. It has been fixed since RTL freeze.

================  ===============================================================
Item              Value
================  ===============================================================
Die               2,556 x 2,556 um
Core              1,845.6 x 1,844.64 um, lower left corner at (355.2, 355.32) um
Seal ring         The kit's seal ring, within 70 um of the die edge
Bond pads         bondpad_70x70, 70 um squares on TopMetal2, 70 to 140 um from
                  the die edge
Pad cells         180 um high, 140 to 320 um from the die edge
Corner cells      sg13g2_Corner
Pad fill          sg13g2_Filler10000 down to sg13g2_Filler200
================  ===============================================================

The 35 um between the pad cells and the core hold the core ring and the
supply connections from the pads.

2.2 Pad cells
-------------

Every pin passes through a pad cell, and the pads of each supply are joined
around the ring by abutment. The pad cells are listed below.

=====================  =====  =================================================
Cell                   Count  Pins
=====================  =====  =================================================
sg13g2_IOPadIn         23     ``tdm0_bclk`` .. ``tdm3_data``, ``dsd_clk``,
                              ``core_clk``, ``rst_n``, ``spi_sclk``,
                              ``spi_cs_n``, ``spi_mosi``, ``test_mode``,
                              ``scan_en``, ``scan_in[2:0]``
sg13g2_IOPadOut16mA    16     ``dsd_data[15:0]``
sg13g2_IOPadOut4mA     4      ``spi_miso``, ``scan_out[2:0]``
sg13g2_IOPadVdd        7      VDD
sg13g2_IOPadVss        7      VSS
sg13g2_IOPadIOVdd      4      IOVDD
sg13g2_IOPadIOVss      4      IOVSS
=====================  =====  =================================================

In functional use ``test_mode`` and ``scan_en`` must be tied low, and
``scan_in`` should be. The ``scan_out`` pins carry no functional information.

2.3 Bond pads
-------------

The bond pads lie at an even pitch along each side. The order of the pads is
given in the Leyburn-DSD Specification, section 8, where pad 1 of the west and
east sides is the southmost and pad 1 of the north and south sides the
westmost. Pad n then has its centre at the first centre plus n - 1 pitches.
The centres below are read from the DEF of run R7, in die coordinates with the
origin at the south-west corner.

=======  =====  =======  ======================  ======================
Side     Pads   Pitch    First centre (um)       Last centre (um)
=======  =====  =======  ======================  ======================
West     18     105 um   (105, 385)              (105, 2,170)
East     15     124 um   (2,451, 404)            (2,451, 2,140)
North    14     133 um   (413, 2,451)            (2,142, 2,451)
South    18     105 um   (385, 105)              (2,170, 105)
=======  =====  =======  ======================  ======================

2.4 Supplies
------------

The core supply is 1.2 V on VDD and the I/O supply 3.3 V on IOVDD. Every VDD
and VSS pad joins the core ring on TopMetal1 and TopMetal2, and IOVDD and
IOVSS supply the pad ring only. Sign-off times both modes at the three
corners below, which bound the supplies and temperatures that were analysed.
The last column names the figures that each corner sets.

===================  ========  ========  ============  ============================
Corner               VDD       IOVDD     Temperature   Use
===================  ========  ========  ============  ============================
slow_1p08V_125C      1.08 V    3.0 V     125 C         Setup, slew, insertion delay
typ_1p20V_25C        1.20 V    3.3 V     25 C          Clock-pin slew, power, IR drop
fast_1p32V_m40C      1.32 V    3.6 V     -40 C         Hold
===================  ========  ========  ============  ============================

Run SO10 (release 1.1) gives the supply figures below for the functional
workload at 137 MHz. Both rest on the typical corner alone, on activity from
a simulation without cell delays (so glitch power is left out), and on a
static analysis that leaves out the pads' own current, so they are
estimates.

=============================  ==================================  ======
Figure                         Value                               Run
=============================  ==================================  ======
Power                          68.8 mW, of which the clock          SO10
                               30.7 mW and the pads 8.8 mW
Static IR drop, VDD and VSS    1.46 mV (0.121%), limit 2.5%         SO10
=============================  ==================================  ======

3 Board drivers and loads
=========================

The constraints of both modes and the sign-off configuration model the board
as given below.

============================  ===============  =======================
Ports                         Model            Value
============================  ===============  =======================
Every input, clocks included  Driving cell     sg13g2_buf_4, pin X
``dsd_data[15:0]``            Load             10 pF
``spi_miso``, ``scan_out``    Load             5 pF
============================  ===============  =======================

Both loads lie above the capacitance limits of the pads' Liberty, which are
2.10 pF for sg13g2_IOPadOut16mA and 0.66 pF for sg13g2_IOPadOut4mA at the
slow corner, and inside the range of their delay tables. The sign-off
configuration lists the output pads' pins under ``[[timing.macro_pin]]`` for
that reason. The edges at the pins are correspondingly slow, as the transition
times at the bond pads below show. They were not analysed for other loads.

===========================  ===========  =============  ==============
Pad into board load          Corner       Transition     Run
===========================  ===========  =============  ==============
Out16mA into 10 pF           slow         2.81 ns        R7 (flow)
Out4mA into 5 pF             slow         5.418 ns       SO8, SO10
Out4mA into 5 pF             typical      3.513 ns       SO8, SO10
Out4mA into 5 pF             fast         2.46 ns        SO8, SO10
===========================  ===========  =============  ==============

The Out16mA figure comes from the flow's own timing report of the final
database of run R7, because sign-off names only the worst pins.

4 Clocks
========

4.1 Frequencies and sources
---------------------------

Each functional clock enters at its own pad, and all of them are mutually
asynchronous. Timing is closed at the highest frequency of each clock, which
covers every lower rate. The clocks are listed below.

=========  ==============  =============================  ==============  ========================
Clock      Pin             Range                          Closed at       Source
=========  ==============  =============================  ==============  ========================
CORE_CLK   ``core_clk``    137 MHz                        7.299 ns        Board oscillator
BCLK0..3   ``tdmp_bclk``   4.096 to 24.576 MHz            40.69 ns        TDM source of port p
DSD_CLK    ``dsd_clk``     2.8224 to 3.072 MHz at 64x,    81.38 ns        DAC
                           11.2896 to 12.288 MHz at 256x
SCAN_CLK   ``core_clk``    25 MHz at most                 40.0 ns         Tester, ``test_mode`` = 1
=========  ==============  =============================  ==============  ========================

BCLK is 128 times the frame rate of its port, which lies between 32 kHz and
192 kHz. The core clock has a single frequency. Timing is closed at
137 MHz, and the load of the busiest case (72.82% against a limit of 75%, runs
M2 and SO8) was measured there. A slower core clock raises the load in
proportion, and no other core frequency was simulated.

No jitter figure is specified apart from the setup uncertainty of each clock
in the constraints, which covers the jitter of the board clock together with
margin. It is 0.22 ns on CORE_CLK and 3% of the period on the other clocks.

The behaviour when a BCLK or DSD_CLK stops is given in the Leyburn-DSD
Interface, sections 3.3 and 4.3.

4.2 Insertion delay and skew
----------------------------

Insertion delay counts from the clock pad's pin to every register and SRAM
clock pin of the domain. The clock check measured it on the routed, extracted
database of run R9 (release 1.1) at the slow corner with the sign-off
derates, in func for the functional clocks and in shift for SCAN_CLK. The
figures are given below.

=========  ==========================  ==========================  ==============
Clock      Insertion                   Skew                        Limits
=========  ==========================  ==========================  ==============
CORE_CLK   2.941 ns (R9)               0.478 ns (R9)               3.5 ns, 0.6 ns
BCLK0..3   1.631 ns worst, BCLK0 (R9)  0.186 ns worst, BCLK2 (R9)  3.5 ns, 0.5 ns
DSD_CLK    1.735 ns (R9)               0.230 ns (R9)               3.5 ns, 0.5 ns
SCAN_CLK   2.941 ns (R9)               0.478 ns (R9)               3.5 ns, 0.6 ns
=========  ==========================  ==========================  ==============

The port budgets of section 6 count from the clock edge at the pin, so these
delays lie inside them and need no allowance on the board.

5 Reset and start-up
====================

5.1 Reset
---------

A low level on ``rst_n`` resets every domain at once, with no clock needed.
Each domain leaves reset two edges of its own clock after ``rst_n`` rises,
through its reset synchronizer, so a domain whose clock is not running stays
in reset until that clock arrives. While ``rst_n`` is low, ``spi_miso`` is 0
and the DSD pins are 0, which is the first bit of the silence pattern.

After the release the clear sequencer writes 0 to the history memory and the
four coefficient banks in 256 core cycles, and STATUS shows CLEAR_BUSY
until it ends. Every register then holds its reset value, which
selects 64x, leaves RUN at 0, puts port p in group p and every group in
tracker mode. The output side starts while the clear still holds back the
first round, and the output buffer underruns about 11 times before data
flows (run B2). OUT_UNDERRUN is therefore set and UNDERRUNS counts before the
host has done anything.

No minimum low time of ``rst_n`` is specified. The bench holds it low for 20
core cycles with every clock running, and starts its first transaction 300
core cycles after the release.

5.2 Start-up sequence
---------------------

Every chip-level bench run sets the device up with the sequence below. The
runs passed on the RTL in runs B2 and SO8, and on the synthesized and final
netlists in run SO8. Each step is one SPI transaction. The command byte is the
register address for a write and 0x80 plus the address for a read, and the
data follow in 16-bit frames, MSB first.

====  ==============================  =====================================================
Step  Transaction                     Effect
====  ==============================  =====================================================
1     Write SOFT_RESET = 0x0010       Holds the output side in reset (OUT_RST)
2     Write CONTROL = 0x0001          Selects 256x with RUN at 0 (0x0000 selects 64x)
3     Write SOFT_RESET = 0x0000       Releases the output side, which takes the mode
4     Write GROUP                     Sets the group of each port, two bits per port
5     Write STEP_HI 0, 12 frames      Sets the override step and start phase of every
                                      group (0x08 to 0x13)
6     Write OVERRIDE                  Puts the chosen groups in ratio override
7     Write TRIM                      Sets the step trim of tracker mode
8     Write TABLE_ADDR = n, then      Loads words n onwards, one transaction for each run
      three frames for each word      of consecutive words
9     Read STATUS                     TABLE_REFUSED (bit 0) must read 0
10    Write CONTROL = 0x0003          Sets RUN with the mode of step 2
11    Write COUNTER_CTRL = 0x0001     Clears the counters
12    Write STATUS = 0x0008           Clears OUT_UNDERRUN
====  ==============================  =====================================================

In step 8 the address moves from TABLE_ADDR to TABLE_DATA after the first
frame and stays there, so every later frame is a table part and every third
commits a word. A full table is one transaction of 3,073 frames. The bench
loads only the words that each run uses, because a full load takes about
6.5 ms at 10 MHz (Leyburn-DSD Design Review, section 1, finding m5).

Group membership, the override settings and the table may change only while
RUN is 0, as they do here. A host that needs the phase of the core silence
pattern fixed at each group's start writes SOFT_RESET = 0x0030 in step 1,
which releases the datapath together with the output side (Leyburn-DSD
Interface, section 8.1). The table survives that datapath reset, but the
history clear that follows it refuses table access until 257 core cycles
after the release.

After step 10 each group starts at a segment boundary once its reference port
is LIVE with 64 words in its buffer and, in tracker mode, its tracker has
measured. GROUP_STATUS shows the running groups. Until its group starts, a
channel carries the silence pattern.

6 Port budgets
==============

6.1 Functional mode
-------------------

Every budget counts from the clock edge at the device pin. The board must meet
the requirements below. External setup is the capturing device's setup time
plus the board delay of the data less that of the clock, and external hold is
its hold time plus the board delay of the clock less that of the data.

==========================================  =================  ===================================  ======================
Pins                                        Reference          Board requirement                    Constraint (min, max)
==========================================  =================  ===================================  ======================
``tdmp_fsync``, ``tdmp_data``               BCLKp rising at    Change no earlier than 2.0 ns and    Input 2.0, 18.0 ns
                                            ``tdmp_bclk``      settle no later than 18.0 ns after
                                                               the edge
``dsd_data[15:0]``                          DSD_CLK rising at  External setup at most 36.0 ns,      Output -3.0, 36.0 ns
                                            ``dsd_clk``        external hold at most 3.0 ns, load
                                                               at most 10 pF
``spi_sclk``, ``spi_cs_n``, ``spi_mosi``    none               Host timing of the Leyburn-DSD       5.0 ns to the first
                                                               Interface, section 5.2               flop
``spi_miso``                                SCLK falling at    Host samples on a later SCLK         Output -3.0, -3.0 ns
                                            ``spi_sclk``       rising edge, after the MISO valid    on CORE_CLK
                                                               time of the Leyburn-DSD Interface,
                                                               section 5.2, load at most 5 pF
``rst_n``                                   none               Asynchronous                         5.0 ns to the first
                                                                                                    flop
``test_mode``, ``scan_en``, ``scan_in``     CORE_CLK           Held at 0                            Input 0.5, 2.0 ns
``scan_out[2:0]``                           CORE_CLK           No functional use, load at most      Output -3.0, -3.0 ns
                                                               5 pF
==========================================  =================  ===================================  ======================

The ``spi_miso`` constraint on CORE_CLK holds the pin for 3 ns after each
``core_clk`` edge and lets it settle within one core period and 3 ns, which
gives that MISO valid time. Sign-off judged every budget against the pin
edge, and all passed in run SO10 (release 1.1), with setup at +0.674 ns
(``spi_miso``, func, slow corner) and hold at +0.081 ns worst over every
path, mode and corner. The worst hold lies inside the chip, at an address
pin of ``u_eb3`` at the fast corner. In the flow's own report of the final
database of run R9, the latest DSD pin settles 12.382 ns after the DSD_CLK
edge at its pin at the slow corner (``dsd_data[9]``, slack +30.556 ns).

6.2 Shift mode
--------------

In shift ``test_mode`` is held at 1 and the tester clocks ``core_clk`` as
SCAN_CLK. The tester must meet the requirements below, counted from the
SCAN_CLK rising edge at ``core_clk``, with external setup and hold as in
section 6.1.

===============================================  ===================================  ======================
Pins                                             Tester requirement                   Constraint (min, max)
===============================================  ===================================  ======================
Every input but ``core_clk`` and ``scan_en``     Change no earlier than 2.0 ns and    Input 2.0, 16.0 ns
                                                 settle no later than 16.0 ns
``scan_en``                                      Change no earlier than 2.0 ns and    Input 2.0, 12.0 ns
                                                 settle no later than 12.0 ns
``scan_out[2:0]``, ``spi_miso``                  External setup at most 16.0 ns,      Output 0.0, 16.0 ns
                                                 external hold at most 0 ns, load at
                                                 most 5 pF
``dsd_data[15:0]``                               External setup at most 16.0 ns,      Output 0.0, 16.0 ns
                                                 external hold at most 0 ns, load at
                                                 most 10 pF
===============================================  ===================================  ======================

Run SO10 gives shift setup +9.429 ns at the slow corner (``dsd_data[9]``)
and shift hold +0.224 ns at the slow corner (``spi_sclk`` into its first
synchronizer flop) and +0.081 ns at the fast corner. The three chains hold
3,036, 3,041 and 3,030 scan flops (run R9).

7 Hand-off views
================

``make views`` writes the hand-off views into ``build/flow/views/`` from the
routed database. They are build outputs and are not kept in the repository.
Each Liberty view is written in an OpenROAD session of its own, because with
several corners loaded the fast view would get the slow delays. The views are
listed below.

===========  ====================================  ======================================  ============================
View         Files                                 Made by                                 Corners or modes
===========  ====================================  ======================================  ============================
Layout       ``final.gds``                         ``flow/gds.sh``, with the kit's seal    none
                                                   ring and metal fill, dense Metal2 to
                                                   Metal5 fill, Activ and GatPoly fill
Abstract     ``leyburn_chip.lef``                  ``write_abstract_lef``                  none
                                                   ``-bloat_occupied_layers``
Timing       ``leyburn_chip_slow.lib``,            ``write_timing_model`` in func, with    slow_1p08V_125C,
             ``leyburn_chip_typ.lib``,             the corner's cell, SRAM and pad         typ_1p20V_25C,
             ``leyburn_chip_fast.lib``             Liberty and its SPEF                    fast_1p32V_m40C
Netlist      ``final.v``                           Final stage, no supply pins             none
Parasitics   ``final.spef``, ``final_slow.spef``,  Final stage extraction, capacitance     nominal, slow, fast
             ``final_fast.spef``                   scaled by 1.12 and 0.88 as sign-off
                                                   scales it
Constraints  ``leyburn_chip_func.sdc``,            ``write_sdc`` after the mode's          func, shift
             ``leyburn_chip_shift.sdc``            constraints and the parasitics, with
                                                   propagated clocks
===========  ====================================  ======================================  ============================

The typical view reads the nominal SPEF. The fast view uses the SRAM Liberty
of the kit's fast corner at -55 C beside the cells and pads at -40 C. No
Liberty view is written for shift. The final stage also writes
``final_pg.v`` with the supply pins, which ``make views`` does not copy.

The views of release 1.1 were written by ``make views`` within ``make
signoff`` on the final database of run R9, the three Liberty views among
them. The GDS is written with zero time stamps and each SPEF with a fixed
``*DATE`` line, so a rebuild repeats every view byte for byte. The views of
release 1.0.1 (run R8) equal those of release 1.0 (run R7), and those of
release 1.1 differ from both, because the layout changed.

In the LEF and netlist of run R7 the supply bond pads sit on nets named after
the ring pins of the north-west corner cell. The seven VDD bond pads form the
pin ``IO_CORNER_NORTH_WEST_INST.vdd_RING`` and the seven VSS bond pads the
pin ``IO_CORNER_NORTH_WEST_INST.vss_RING``, and the ``iovdd_RING`` and
``iovss_RING`` pins hold four bond pads each. The pins VDD and VSS of the LEF
hold the core ring and straps on TopMetal1 and TopMetal2, and the pins IOVDD
and IOVSS have no shape. A package or board flow must map the supply bond pads
by these names.

8 Open items
============

The whole sign-off command ran on the layout of run R7 in both modes as run
SO8, on that of run R8 as run SO9, and on that of run R9 (release 1.1) as
run SO10. The verdict of SO10 is SIGNOFF FAIL. Of the checks with anything
to judge, 27 pass. The record check fails, because the recorded figures are
those of release 1.0 and were not renewed for this release. The electrical
and routing checks fail, each only on the items of its pending row, whose
reason starts with ``tool:`` because the fault lies in the command. These
items are listed below.

=====================  ==========================================  ======  ==============================================
Item                   Figure                                      Run     State
=====================  ==========================================  ======  ==============================================
Slew, bond-pad pins    20 bond-pad pins of the output pads, up     SO10    Judged by sign-off against 1.5 ns, which
                       to 5.418 ns into the board load                     refuses these pins under
                                                                           ``[[timing.macro_pin]]`` because the LEF gives
                                                                           the bond pad the class COVER. Each is the
                                                                           node of its pad cell's listed pin.
                                                                           ``flow/slew_check.tcl`` judges every other
                                                                           pin in both modes at every corner: none over,
                                                                           worst 1.429 ns (run R9).
Signal layers          43 nets above Metal5, each a port whose     SO10    A fault of the command. The own check
                       pin is its bond pad on TopMetal2                    ``flow/top_layer_check.py`` finds no wire or
                                                                           via of a signal net above Metal5 (run R9).
=====================  ==========================================  ======  ==============================================

No internal pin is over a slew limit in run R9. The internal net that run R4
left over the limit is gone since global placement became timing driven.

The following were not checked, or only in part:

* Antenna rules at the inputs of bondpad_70x70, sg13g2_IOPadOut16mA and
  sg13g2_IOPadOut4mA, for want of ANTENNAGATEAREA in their LEF (run SO10).
* The kit deck's recommended rule Pad.fR asks for 7 um of metal exit from a
  pad. It marks 843 places on Metal2 to TopMetal2, at all 65 bond pads and
  143 um from the die edge (runs SO8 to SO10, ``make pad-exit-report``), and
  the sign-off command does not count it. Each I/O cell draws a 3 um pad stub
  and then a 4 um gap to its body on Metal3 to TopMetal2 (5.5 um on
  TopMetal2), so a bond pad placed against its cell cannot meet the rule.
* The scan shift simulation of the final netlist runs without cell delays
  and does not simulate capture (run R9). Shift and capture timing rests on
  the shift mode of run SO10.
* The power and IR drop figures of section 2.4 are estimates, for the reasons
  given there.
