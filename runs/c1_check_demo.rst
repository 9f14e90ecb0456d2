.. ===========================================================================
.. c1_check_demo.rst  Flow checks on damaged inputs
.. ===========================================================================

=====================================
Run C1: flow checks on damaged inputs
=====================================

``make check-demo`` (``flow/check_demo.sh``) copies the global-placement
database or the SDC, damages one thing in the copy, and runs the check that
must catch it. Every check failed on its damaged input and passed on the
design itself (``make ci-flow``). The run took 7 minutes on the global-placement
database of run P1.

The tool's lines are these::

    caught      moved_pad: FAIL  pads_west      18 pads, misplaced: none, in order: no
    caught      flipped_macro: FAIL  macro_u_coef1  MX at (863.46, 120.00) core um, plan R0 at (863.00, 238.78), inside 1, grid 1, fixed 1
    caught      overlapping_macro: FAIL  macro_overlap  9 macros, overlaps: 1
    caught      cell_in_halo: FAIL  keepouts       rows in halos 0, cells in halos 1, soft corridor blockages 4
    caught      broken_chain: FAIL  chains         3 chains hold 6292 of 9107 scan flops, scan enables elsewhere 0
    caught      loose_core: FAIL  utilization    48.84% at the floorplan, target 52%
    caught      stray_tracks: FAIL  layers         signal layers Metal2-Metal5, track faults: Metal3, signal wires on top metal 0
    caught      unconnected_supply: FAIL  supply_pins    1 supply pins off their nets, first _100309_/VDD
    caught      illegal_cell: FAIL  placement      DPL-0033
    caught      unmatched_constraint: [ERROR FLW-0002] build/flow/demo/sdc_unmatched/func.sdc has 1 warnings, first: [WARNING STA-0366] port 'tdm0_d
    caught      unconstrained_endpoint: Warning: There are 8 unconstrained endpoints.
    every check failed on its damaged input

Each damage and the check that caught it are listed below.

=======================  ==========================================  =====================
Damage                   What it breaks                              Check
=======================  ==========================================  =====================
moved_pad                two west pads swapped                       pad side and order
flipped_macro            u_coef1 mirrored                            macro orientation
overlapping_macro        u_hist moved onto u_coef1                   macro overlap
cell_in_halo             a cell moved into a macro halo              keep-outs
broken_chain             one SCD pin disconnected                    three scan chains
loose_core               core enlarged                               52% utilization
stray_tracks             Metal3 tracks off the grid                  routing layers
unconnected_supply       one cell's VDD pin disconnected             supply pins
illegal_cell             a cell moved off its site                   check_placement
unmatched_constraint     a port name misspelled in the SDC           SDC warnings
unconstrained_endpoint   TDM input delays removed                    check_setup
=======================  ==========================================  =====================
