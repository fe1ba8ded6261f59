First full-size synthesis
=========================

This run is the first synthesis of the whole RTL (commit 7d37e94) at the slow
corner, ss_100C_1v60, with the functional constraints. It took 19 s on 8
threads. The netlist was proved equal to the RTL in 18 s. Both runs are started
by ``make synth`` and ``make equiv`` (see ``tools/README.rst``).

Cell counts
-----------

The design has 49,381 standard cells and the 14 SRAMs. The standard cells take
591,400 um2, which is well under the planned 90,000 cells and about 1.0 mm2. The
floorplan is therefore sized from these figures, not from the plan, at RTL
freeze.

==============  ======  ======  ===========  ======
unit            cells   flops   clock gates  banned
==============  ======  ======  ===========  ======
u_ring             857     379            0      22
u_ctrl             961     435            0       8
u_stream_in      1,038     545            0      15
u_resample      13,248   3,397            0      36
u_focus          6,265   2,026            0      60
u_mapupd         1,079     419            0      19
u_smooth        23,129   4,509            0      78
u_blend          2,182     774            0      13
u_stream_out       573     251            0       5
top level           49       4            5       0
total           49,381  12,739            5     256
==============  ======  ======  ===========  ======

The five clock gates stand at the top level, one in front of each datapath
unit. The top-level flops are the two reset synchronizers.

Banned cells
------------

The netlist holds 256 banned instances, 0.52% of the standard cells, against
the limit of 2% at RTL freeze. The mux4 family was therefore not barred. All
256 are drive-1 four-input gates (145 nand4_1, 39 nor4_1, 37 or4_1, 13 and4_1
and 22 of their b and bb forms). Synthesis used no xor3, xnor3 or mux4 cell.

Timing
------

Synthesis met the clock by its own estimate of the layout, with 0.09 ns to
spare, and reported that a build for speed would have had about 1.9 ns more::

    the clock of 9.09 ns is met with 0.09 ns to spare, by an estimate of the
    layout (wires, clock tree, buffers at the ports)
    the latest path runs from u_resample/u_window.odd_weights[9]$_DFF_P_/Q
    to u_resample/u_horizontal_odd.inner2_high[13]$_DFF_P_/D

Its own path report leaves high-fanout nets unbuffered, which gives a worst
slack of -23 ns on enable nets of up to 422 pins, so it does not rank real
paths. The netlist was therefore timed once more in OpenROAD with the
functional constraints, after a global placement in a 1.3 x 3.9 mm die (macros
placed by the global placer, not by the floorplan), placement parasitics and
``repair_design``, with ideal clocks and no timing repair. That session is a
rough check outside the flow. It gave a worst slack of -3.01 ns and 3,472
failing endpoints. Because the macros, the pins and the clock tree are not
where the layout puts them, the figures show where logic depth and fanout
pile up rather than the slack to expect.

==========  =======  ===============================================  ===============================================
unit        slack    endpoint                                         logic on the path
==========  =======  ===============================================  ===============================================
u_resample  -3.01    ``u_column_queue.entry[9][16]``                  ``u_window.none_left`` through the queue's
                                                                      write select, then five fanout trees to the
                                                                      entry multiplexers
u_resample  -2.40    ``u_output_queue.entry[2][10]`` (enable)         ``u_focus.u_input.spare_valid`` (the focus
                                                                      unit's ready) through the queue's shift logic
u_focus     -2.05    ``u_energy.energy[10]``                          ``u_energy.vertical_delay`` through eight
                                                                      adder levels of the energy sum
u_focus     -1.98    ``step_rel[9]``                                  ``step[0]`` fanned out to the step decode
u_smooth    -1.45    ``g_lane[0].u_lane.weight[33]``                  ``range_table`` lookup, then three adders
u_mapupd    -1.12    ``u_map.spare_data[0]`` (enable)                 ``u_ctrl.pass_kind[1]`` through the output
                                                                      unit's source select into the skid enable
u_ctrl      -1.06    ``gate_focus``                                   ``state[2]`` through the pass decode to the
                                                                      gate enables
u_smooth    -0.99    ``g_lane[0].u_lane.group_sum[207]``              ``weight`` through five adder levels
u_blend     -0.97    ``u_map_skid.spare_data[16]`` (enable)           ``u_ctrl.pass_kind[0]`` through the output
                                                                      unit's source select into the skid enable
u_smooth    -0.97    ``u_divider.remainder[7][10]`` (lane 1)          one stage of the depth divider
==========  =======  ===============================================  ===============================================

The paths from ``pass_kind`` cross three units in one cycle, and the energy
sum holds eight adder levels where a stage is meant to hold five. These need
changes in the RTL. The others are control signals with large fanout, which
the layout's repair may or may not absorb.

Not checked
-----------

The shift mode was not timed here. Hold was not looked at, since synthesis
does not time it. The equivalence proof turns the control rule off, so
glitches on clocks and resets and the clock crossings rest on the sign-off
checks and the testbench.
