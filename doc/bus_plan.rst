.. ===========================================================================
.. bus_plan.rst : long buses of the routed chip top
.. ===========================================================================

====================
Iloilo-EQ bus plan
====================

1 Design
========

The chip top ``iloilo`` places its units along the data flow in an L-shaped
core of 1,670 um, from the sample pads on the west to the slicer and the FEC
pads on the east, with the preload images along the south edge. Many buses
between the units therefore run over 600 um. This plan gives each of them
with its width, routed length, layers, stations and worst setup slack, as
measured on the routed and extracted database of run 007.

``make bus-plan`` produces the plan from the routed top
(``build/iloilo/8_final.odb`` and its SPEF), with the functional constraints,
the clock tree as built, the slow corner (1.08 V, 125 C) and the timing view
of ``training``. It writes the tables of sections 3 and 4 and a TSV to
``build/checks/bus_plan/``. The target fails on a missing input, a database
without wires, a report line that it cannot read or a negative slack.

2 Measurement
=============

Synthesis and repair rename most nets, so each bit is named after what
drives it: a register (without the suffix that synthesis adds), a pin of an
SRAM or of ``training``, or the port behind a pad. A net that logic drives
keeps its own name where it has one. Where at least half of its loads are
data inputs of registers, it is named after the first of them, with ``to``
in front. The other nets that logic drives are select, enable and reset
fanouts, which are not buses. A bus is the set of bits whose names differ
only in their index.

A bit takes in every net that buffers, inverters and delay cells carry it
on, and its routed length is the centre-line length of all their wire
segments in the database, without vias. For a bit that fans out to many
units, such as ``pair_strobe``, this is the length of its whole tree. Summed
over all nets of the top the same measure gives 2,702,673 um, equal to the
router's own total. A bus is listed when one of its bits is longer than
600 um. Its mean length and its layer shares are taken over all its bits,
and the Buffers column counts the repeaters on all of them.

The stations of a planned bus are counted between the registers or pins at
its two ends, which are given in the table below. A station is a register
passed on the way from a source to a destination, and each branch gives the
smallest count found. The read register of an SRAM counts as part of the
memory, because the specification registers every read beside its macro. A
listed bus that belongs to no planned bus joins its launching registers to
the registers that capture it, so it has no station.

=============================  ================================================  ==========================================
Planned bus                    From                                              To
=============================  ================================================  ==========================================
Preload reload                 read registers of both images (``read_data``)     coefficient words of the windows
                                                                                 (``word``) and of the feedforward filter
                                                                                 (``word_value``)
Preload save                   lane ``coefficient`` registers, feedforward       input registers of both images
                               ``word_value``                                    (``write_data_q``)
Delay-line read                read register of the delay line (``read_data``)   history registers of the windows
Decision and error broadcast   slicer ``decision_code``, ``error_sign``,         registers of windows 1 to 3 and of the
                               ``decision_valid``                                feedforward filter
Window sums                    ``window_sum`` of each window                     slicer registers
Sync flags with each symbol    ``symbol_seg_sync``, ``symbol_field_sync``        ``fec_port`` registers
Field sync strobe              ``training`` pin ``field_strobe``                 sample port registers
Feedforward sum                ``ff_sum``                                        slicer registers
Sample stream                  ``pair_x0``, ``pair_x1``, ``pair_strobe``,        feedforward registers, ``training`` pins
                               ``pair_seg_start``, ``pair_field_start``,
                               ``pair_last_segment``
Path reports                   ``training`` pins ``report``                      path tracker registers
=============================  ================================================  ==========================================

Slack is the worst setup slack at the slow corner with the derate and
uncertainty of the functional constraints. For a listed bus it is taken over
every path through its nets. For a planned bus it is taken over the paths
that its own registers launch through its nets, because the nets inside the
units also carry paths of other logic. Untimed marks a bus that is held
constant in the functional mode (``scan_in``).

3 Buses over 600 um
===================

The buses of run 007 with a bit over 600 um are listed in this table, with
the planned bus that each one belongs to. Names are those of the flat
netlist.

===================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
Bus                                                                  Width  Longest (um)  Mean (um)  M1 %  M2 %  M3 %  M4 %  M5 %  Stations                      Buffers  Slack (ns)  Planned bus
===================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
``to u_feedback.g_window[0].u_window.g_lane[0].u_lane.coefficient``     16           627        414   0.0   7.7  10.7  45.8  35.9                             1       25       1.630  Preload reload
``to u_feedforward.coefficient_operand``                                64           724        264   0.0  23.4  27.7  16.8  32.1                             0       90       1.385  Preload reload
``u_feedback.image_station``                                            64          1879       1402   0.0   5.8  14.8  31.7  47.7                             1       66       2.279  Preload reload
``u_preload_store.g_image[0].u_image.read_data``                        64          1194        742   0.0   9.0  17.1  46.9  27.1  1 (windows), 0 (feedforward)       39       5.073  Preload reload
``u_preload_store.g_image[1].u_image.read_data``                        64          1560        522   0.0   7.0  16.0  34.2  42.8  1 (windows), 0 (feedforward)       15       5.032  Preload reload
``to u_preload_store.g_image[0].u_image.write_data_q``                  64           713        403   0.0   3.0  16.6  16.9  63.5                             1       32       3.848  Preload save
``u_feedback.g_window[0].u_window.g_lane[0].u_lane.coefficient``        16          1366        948   0.0   4.9  12.8  51.6  30.7                             1       19       1.587  Preload save
``u_feedback.g_window[0].u_window.g_lane[1].u_lane.coefficient``        16           787        536   0.0   8.1  24.8  28.6  38.6                             1       15       1.699  Preload save
``u_feedback.g_window[0].u_window.g_lane[2].u_lane.coefficient``        16           737        637   0.0   5.9  14.6  40.4  39.2                             1        4       1.742  Preload save
``u_feedback.g_window[2].u_window.g_lane[0].u_lane.coefficient``        16           742        620   0.0   5.8  23.1  20.0  51.1                             1        4       1.859  Preload save
``u_feedback.g_window[2].u_window.g_lane[1].u_lane.coefficient``        16           914        788   0.0   4.5  15.2  26.0  54.3                             1        4       1.805  Preload save
``u_feedback.g_window[2].u_window.g_lane[2].u_lane.coefficient``        16           763        688   0.0   3.1  19.9  14.8  62.2                             1        6       1.625  Preload save
``u_feedback.g_window[2].u_window.g_lane[3].u_lane.coefficient``        16           740        612   0.0   4.3  21.6  24.5  49.7                             1        6       1.688  Preload save
``u_feedback.sum_station``                                              96          2068        184   0.0   9.2  25.3  17.1  48.4                             1       11       1.521  Window sums
``u_sample_port.symbol_field_sync``                                      1           649        649   0.0   5.4  10.9   0.7  83.0                             0        7       6.658  Sync flags with each symbol
``u_sample_port.symbol_seg_sync``                                        1           751        751   0.0   4.2  13.2  13.6  69.0                             0        6       6.679  Sync flags with each symbol
``u_training/field_strobe``                                              1           697        697   0.0   0.0   0.5  38.4  61.0                             0        0       2.378  Field sync strobe
``u_feedforward.ff_sum``                                                24           916        845   0.0   1.3  12.0   1.3  85.4                             0        7       2.086  Feedforward sum
``u_sample_port.pair_field_start``                                       1          1399       1399   0.0   1.1  25.7  20.8  52.4                             0        0       6.491  Sample stream
``u_sample_port.pair_last_segment``                                      1           963        963   0.0   0.3  40.5  28.1  31.2                             0        0       4.164  Sample stream
``u_sample_port.pair_seg_start``                                         1          1332       1332   0.0  19.8  28.8   2.9  48.5                             0        1       5.032  Sample stream
``u_sample_port.pair_strobe``                                            1          9188       9188   0.0  34.4  44.5  16.0   5.1                             0      131       3.150  Sample stream
``u_sample_port.pair_x0``                                               10           801        657   0.0   7.6  12.2  57.3  22.9                             0        1       4.442  Sample stream
``u_sample_port.pair_x1``                                               10           728        662   0.0   6.5   8.4  72.4  12.7                             0        0       6.409  Sample stream
``scan_in``                                                              4          3174       1831   0.0   2.7   6.1  31.6  59.6                             0       21  untimed
``smp_data``                                                            10           749        467   0.0   9.7  24.7  49.4  16.2                             0       76      21.056
``u_fec_port.fec_soft``                                                  8          1862        646   0.0   8.2  20.4  41.0  30.4                             0       16       3.798
``u_feedback.g_window[1].u_window.g_lane[0].u_lane.entry``               4           979        296   0.0  10.5  23.5  16.3  49.7                             0        9       1.553
``u_feedback.g_window[1].u_window.g_lane[1].u_lane.entry``               4           712        436   0.0   8.6  18.3  12.6  60.6                             0       10       1.571
``u_feedback.g_window[1].u_window.g_lane[2].u_lane.entry``               4           857        505   0.0   6.3  27.2  12.9  53.6                             0        9       1.722
``u_feedback.g_window[1].u_window.g_lane[3].u_lane.entry``               4           924        316   0.0  10.2  25.4  17.4  47.0                             0        9       1.492
``u_feedback.lms_steps``                                                44          2270       1751   0.0   7.8  30.8  15.8  45.7                             0      172       1.852
``u_feedback.mu``                                                        4          1030        967   0.0  11.0  10.1  60.9  18.0                             0        6       5.811
``u_feedback.save_pass``                                                 4           804        255   0.0  34.9  47.9  17.2   0.0                             0       13       4.458
``u_feedback.symbol``                                                   10           716        153   0.0  23.7  40.2  24.5  11.7                             0        8       4.813
``u_feedback.u_delay_line.address_q``                                    9          1277        276   0.0  10.3  33.4   3.8  52.5                             0       25       7.734
``u_feedback.u_delay_line.write_data_q``                                16          1874        194   0.0  22.7  19.5  30.7  27.1                             0       38       3.380
``u_feedback.u_slicer.decision_code``                                    3           790        782   0.0  10.6  46.4  29.1  13.9                             0       23       2.387
``u_feedback.u_slicer.soft_value``                                       8          1175        863   0.0   9.8   9.9  66.1  14.2                             0       55       6.524
``u_feedforward.coefficient_operand``                                   64           763        438   0.0  13.7  20.6  22.8  42.9                             0      200       1.500
``u_feedforward.lane_sum``                                             116           961        120   0.0  24.6  45.5  17.0  12.9                             0       53       1.374
``u_feedforward.update_shift``                                           4          1266        897   0.0  26.4  29.2  36.1   8.4                             0       40       1.915
``u_path_tracker.early_lag``                                            10           671        525   0.0   5.0   9.7  52.9  32.5                             0        0       2.082
``u_path_tracker.late_lag``                                             10           616        502   0.0  23.6  14.8  40.3  21.2                             0        0       2.198
``u_path_tracker.u_divider.remainder``                                  18          2443        197   0.0  15.2  25.8  31.1  27.9                             0        5       2.962
``u_preload_store.g_image[0].u_image.write_data_q``                     64           648        500   0.0  18.1  12.7  62.6   6.6                             0      207       7.064
``u_preload_store.g_image[1].u_image.address_q``                         6           888        843   0.0   6.1   6.5  58.5  28.9                             0       22       7.067
``u_preload_store.g_image[1].u_image.u_macro/A_DOUT``                   64          1394        693   0.0   7.6   6.8  54.3  31.2                             0       60       2.167
``u_preload_store.g_image[1].u_image.write_data_q``                     64          1962        715   0.0   9.1  12.0  38.2  40.8                             0      209       2.747
``u_preload_store.port_flight``                                          3          1445        515   0.0  41.9  46.8   2.9   8.4                             0       22       6.410
``u_preload_store.reload_flight``                                        3          1428        489   0.0  37.0  50.8  12.2   0.0                             0       25       4.766
``u_register_file.memory_address``                                       9          1154        923   0.0  14.7  19.1  53.1  13.1                             0       20       5.174
``u_register_file.memory_data``                                         64           744        581   0.0  14.9  18.4  55.6  11.1                             0       58       5.236
``u_register_file.memory_select``                                        2          2131       1178   0.0  27.3  30.9  29.0  12.8                             0       26       3.748
``u_register_file.mu_ff``                                                4           687        657   0.0   4.7  29.5  26.3  39.5                             0        2       6.183
``u_sample_port.held_data``                                             10          1315        512   0.0   2.9  17.5  39.6  40.0                             0        2       6.910
``u_sample_port.slot``                                                   4          1353        492   0.0  14.3  26.3  17.1  42.2                             0       16       1.385
``u_spi_target.frame_data``                                             16           915        552   0.0  15.9  40.2  29.3  14.6                             0       37       6.262
``u_training/mem_read_data``                                            64           964        660   0.0   4.8  10.9  57.2  27.2                             0        0       6.614
===================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================

Besides these buses, 39 single nets and 113 fanouts of select, enable and reset logic run over 600 um. They are listed in ``bus_plan.tsv``. The longest of the single nets are ``scan_en`` (130,584 um),
``pair_first`` (7,460 um) and the ``step`` strobe of the feedback filter
(6,590 um).

4 Planned buses
===============

The buses of the long-bus table of the specification (section 15) are
compared with the layout in this table. Longest gives the longest bit on the
bus, and Over 600 um tells whether the bus has a bit in the table of
section 3.

============================  =====  =======  ===================================  ============  ===========  ==========
Planned bus                   Width  Planned  Measured                             Longest (um)  Over 600 um  Slack (ns)
============================  =====  =======  ===================================  ============  ===========  ==========
Preload reload                   64        1  1 (windows), 0 (feedforward)                 1879  yes               2.279
Preload save                     64        1                                    1          1366  yes               1.587
Delay-line read                  16        1                                    1           588  no                5.376
Decision and error broadcast      5        1  2 (windows 1 to 3), 0 (feedforward)           302  no                6.377
Window sums                      96        1                                    1          2068  yes               1.521
Sync flags with each symbol       2        1                                    0           751  yes               6.658
Field sync strobe                 1        0                                    0           697  yes               2.378
Feedforward sum                  24        1                                    0           916  yes               2.086
Sample stream                    24        0                                    0          9188  yes               3.150
Path reports                     52        0                                    0           266  no                3.420
============================  =====  =======  ===================================  ============  ===========  ==========

Four buses have other stations than planned, for reasons that the RTL gives.
The preload reload has its planned station (``image_station``) on the way to
the windows, and the station's 64 bits reach the four windows through 66
buffers. It has none on the way to the feedforward filter. The filter
requests each image word three cycles before the slot that reads it, and the
preload store returns the word after exactly three cycles, so the word goes
straight into the multiplexer in front of its coefficient words. The decision
and error broadcast carries no decision code to windows 1 to 3, which take
their decisions from the delay line. Only window 0 takes the broadcast code,
for its newest decisions that the delay line does not hold yet. The error
sign reaches windows 1 to 3 through the broadcast station and
``update_error``, which takes the sign at each step and holds it for the lane
pass that follows, and it reaches the feedforward filter's own
``sign_latest`` register directly. The sync flags are registered in the
sample port with the strobe of their pair and held for the whole symbol, so
the FEC output registers take them directly at the fall of ``fec_div``, with
6.66 ns of slack. The schedule of the specification (section 10.1) registers
F(n) as ``ff_sum`` at the end of slot 6 and y(n) one cycle later, so the lane
reduction and the station to the slicer are the same register. Its 916 um
still leave 2.09 ns of slack.

The delay-line read (588 um), the decision and error broadcast (302 um) and
the path reports (266 um) stay under 600 um on this layout.

5 Notes
=======

The input and read registers of preload image B stand up to 650 um above
its macro, so its read data (``u_macro/A_DOUT``, 1,394 um) and write data
(``write_data_q``, 1,962 um) run far, although the specification
(section 5) places these registers beside the macro. Both keep over 2 ns of
setup slack at the slow corner.

The plan covers setup at the slow corner in the functional mode only. Hold,
the fast corner and the shift mode are checked by sign-off and not here, and
the nets inside ``training`` are not part of the top's database.
