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
measured on the routed and extracted database of run 008.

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

The buses of run 008 with a bit over 600 um are listed in this table, with
the planned bus that each one belongs to. Names are those of the flat
netlist.

================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
Bus                                                               Width  Longest (um)  Mean (um)  M1 %  M2 %  M3 %  M4 %  M5 %  Stations                      Buffers  Slack (ns)  Planned bus
================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
``to u_feedforward.coefficient_operand``                             64           765        354   0.0  14.5  17.5  20.2  47.8                             0       99       1.689  Preload reload
``u_feedback.image_station``                                         64          1825       1407   0.0   5.3  12.9  31.6  50.2                             1       71       2.385  Preload reload
``u_preload_store.g_image[0].u_image.read_data``                     64          1116        715   0.0   8.4  11.8  46.2  33.6  1 (windows), 0 (feedforward)       32       5.139  Preload reload
``u_preload_store.g_image[1].u_image.read_data``                     64          1505        510   0.0   5.3  17.2  35.1  42.4  1 (windows), 0 (feedforward)        5       3.029  Preload reload
``to u_preload_store.g_image[0].u_image.write_data_q``               64           683        401   0.0   2.8  20.4  16.6  60.2                             1       31       3.704  Preload save
``u_feedback.g_window[0].u_window.g_lane[0].u_lane.coefficient``     16          1323        987   0.0   6.6  15.9  47.7  29.9                             1       24       1.734  Preload save
``u_feedback.g_window[0].u_window.g_lane[1].u_lane.coefficient``     16           786        552   0.0   6.8  23.6  31.7  37.8                             1       14       1.967  Preload save
``u_feedback.g_window[0].u_window.g_lane[2].u_lane.coefficient``     16           889        656   0.0   5.4  15.5  41.5  37.6                             1        6       1.912  Preload save
``u_feedback.g_window[2].u_window.g_lane[0].u_lane.coefficient``     16           711        614   0.0   5.3  16.5  20.8  57.4                             1        3       1.898  Preload save
``u_feedback.g_window[2].u_window.g_lane[1].u_lane.coefficient``     16           916        764   0.0   3.4  19.7  25.7  51.2                             1        5       1.786  Preload save
``u_feedback.g_window[2].u_window.g_lane[2].u_lane.coefficient``     16           818        706   0.0   3.8  21.4  14.3  60.5                             1        5       1.888  Preload save
``u_feedback.g_window[2].u_window.g_lane[3].u_lane.coefficient``     16           666        600   0.0   4.6  21.1  21.4  53.0                             1        6       1.780  Preload save
``u_feedback.read_station``                                           6           612        554   0.0  12.0  44.9  26.4  16.7                             1        7       5.586  Delay-line read
``u_feedback.sum_station``                                           96           677        162   0.0   9.8  28.6  12.5  49.1                             1        5       1.602  Window sums
``u_sample_port.symbol_field_sync``                                   1           610        610   0.0   5.4  11.4   1.0  82.2                             0        5       6.964  Sync flags with each symbol
``u_sample_port.symbol_seg_sync``                                     1           728        728   0.0   2.8  11.8  13.7  71.7                             0        5       6.905  Sync flags with each symbol
``u_training/field_strobe``                                           1           680        680   0.0   0.7   3.0  38.1  58.2                             0        1       2.498  Field sync strobe
``u_feedforward.ff_sum``                                             24           932        837   0.0   1.9  13.3   1.1  83.7                             0        7       2.045  Feedforward sum
``u_sample_port.pair_field_start``                                    1          1353       1353   0.0  19.8  13.8   2.4  64.0                             0        1       6.189  Sample stream
``u_sample_port.pair_last_segment``                                   1           990        990   0.0   0.5   8.5  28.0  63.1                             0        1       3.828  Sample stream
``u_sample_port.pair_seg_start``                                      1          1339       1339   0.0  20.0  12.5   2.3  65.3                             0        1       4.639  Sample stream
``u_sample_port.pair_strobe``                                         1         10742      10742   0.0  31.8  43.7  15.6   8.9                             0      144       2.755  Sample stream
``u_sample_port.pair_x0``                                            10           806        664   0.0   6.4  12.7  58.6  22.3                             0        1       4.716  Sample stream
``u_sample_port.pair_x1``                                            10           717        665   0.0   7.5  10.4  72.1  10.0                             0        0       6.523  Sample stream
``scan_in``                                                           4          2167       1534   0.0   0.8  14.1  42.7  42.4                             0       13  untimed
``smp_data``                                                         10          1581        540   0.0   4.2  12.1  45.0  38.8                             0       49      23.115
``u_fec_port.fec_soft``                                               8          1877        619   0.0   3.7  17.1  45.2  34.0                             0       15       4.201
``u_feedback.even_code``                                              3           771        347   0.0   4.6  11.0  60.3  24.0                             0        0       7.334
``u_feedback.g_window[0].u_window.g_bank[1].u_history.code``         81           608        124   0.0  15.6  25.2  34.6  24.6                             0        2       1.980
``u_feedback.g_window[1].u_window.g_lane[0].u_lane.entry``            4          1003        462   0.0   6.2  16.5  13.6  63.7                             0       12       1.656
``u_feedback.g_window[1].u_window.g_lane[1].u_lane.entry``            4           818        362   0.0   9.6  14.8  11.8  63.7                             0        8       1.583
``u_feedback.g_window[1].u_window.g_lane[2].u_lane.entry``            4           732        487   0.0   6.0  18.8  12.8  62.4                             0       11       1.727
``u_feedback.g_window[1].u_window.g_lane[3].u_lane.entry``            4           778        286   0.0  15.9  25.2   8.3  50.6                             0        6       1.731
``u_feedback.lms_steps``                                             44          2278       1755   0.0   8.3  29.4  15.1  47.2                             0      176       2.076
``u_feedback.mu``                                                     4           962        945   0.0  12.2   7.8  62.2  17.8                             0        4       5.604
``u_feedback.save_pass``                                              4           738        240   0.0  37.5  37.9  18.8   5.8                             0       11       3.627
``u_feedback.symbol``                                                10           777        164   0.0  22.2  42.5  22.5  12.8                             0        9       4.871
``u_feedback.u_delay_line.address_q``                                 9          1811        301   0.0   9.8  20.6  36.5  33.2                             0       24       3.112
``u_feedback.u_slicer.decision_code``                                 3           869        804   0.0   7.7  29.5  29.6  33.2                             0       18       2.475
``u_feedback.u_slicer.soft_value``                                    8          1169        708   0.0   9.1  10.4  61.8  18.7                             0       47       6.395
``u_feedback.u_slicer.y``                                            19           829        255   0.0   5.2  20.9  54.0  19.9                             0        3       4.894
``u_feedforward.lane_sum``                                          116           895        122   0.0  23.0  45.5  17.9  13.6                             0       49       1.598
``u_feedforward.update_shift``                                        4          1240       1010   0.0  23.1  32.2  33.9  10.8                             0       40       2.138
``u_path_tracker.early_lag``                                         10           684        526   0.0   9.8  15.6  48.5  26.0                             0        0       2.397
``u_path_tracker.late_lag``                                          10           621        527   0.0  13.7  16.5  46.0  23.9                             0        0       2.381
``u_path_tracker.u_divider.remainder``                               18          1977        171   0.0  13.1  28.0  41.1  17.7                             0        4       2.848
``u_preload_store.g_image[0].u_image.write_data_q``                  64           647        487   0.0  13.4  13.3  69.2   4.1                             0      197       7.274
``u_preload_store.g_image[1].u_image.address_q``                      6           940        878   0.0   9.9  10.6  52.7  26.8                             0        6       7.371
``u_preload_store.g_image[1].u_image.u_macro/A_DOUT``                64          1316        720   0.0   6.4   7.0  55.6  30.9                             0       61       2.193
``u_preload_store.g_image[1].u_image.write_data_q``                  64          1269        709   0.0  10.3  17.3  37.7  34.7                             0      193       3.133
``u_preload_store.port_flight``                                       3          1461        515   0.0  40.3  52.0   7.8   0.0                             0       23       6.890
``u_preload_store.reload_flight``                                     3          1413        485   0.0  38.4  47.5  14.1   0.0                             0       24       5.493
``u_register_file.memory_address``                                    9          1255        977   0.0  12.9  18.2  50.8  18.1                             0       18       5.096
``u_register_file.memory_data``                                      64           813        597   0.0  14.0  18.3  54.9  12.8                             0       54       5.498
``u_register_file.memory_select``                                     2          2122       1183   0.0  28.3  32.0  27.2  12.4                             0       30       4.347
``u_register_file.mu_ff``                                             4           631        620   0.0   6.3   7.6  26.0  60.1                             0        2       6.411
``u_sample_port.held_data``                                          10          1477        652   0.0   2.8   9.9  33.4  54.0                             0        3       6.611
``u_sample_port.slot``                                                4          1398        540   0.0  17.0  21.8  14.4  46.7                             0       17       1.689
``u_spi_target.frame_data``                                          16          1022        554   0.0  18.3  41.2  26.8  13.6                             0       38       6.307
``u_training/mem_read_data``                                         64           905        644   0.0   6.9  10.7  56.9  25.6                             0        0       6.629
================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================

Besides these buses, 38 single nets and 128 fanouts of select, enable and reset logic run over 600 um. They are listed in ``bus_plan.tsv``. The longest of the single nets are ``scan_en`` (127,953 um),
``pair_first`` (8,756 um) and the ``step`` strobe of the feedback filter
(6,625 um).

4 Planned buses
===============

The buses of the long-bus table of the specification (section 15) are
compared with the layout in this table. Longest gives the longest bit on the
bus, and Over 600 um tells whether the bus has a bit in the table of
section 3.

============================  =====  =======  ===================================  ============  ===========  ==========
Planned bus                   Width  Planned  Measured                             Longest (um)  Over 600 um  Slack (ns)
============================  =====  =======  ===================================  ============  ===========  ==========
Preload reload                   64        1  1 (windows), 0 (feedforward)                 1825  yes               2.385
Preload save                     64        1                                    1          1323  yes               1.734
Delay-line read                  16        1                                    1           612  yes               5.586
Decision and error broadcast      5        1  2 (windows 1 to 3), 0 (feedforward)           235  no                6.306
Window sums                      96        1                                    1           677  yes               1.602
Sync flags with each symbol       2        1                                    0           728  yes               6.905
Field sync strobe                 1        0                                    0           680  yes               2.498
Feedforward sum                  24        1                                    0           932  yes               2.045
Sample stream                    24        0                                    0         10742  yes               2.755
Path reports                     52        0                                    0           274  no                3.378
============================  =====  =======  ===================================  ============  ===========  ==========

Four buses have other stations than planned, for reasons that the RTL gives.
The preload reload has its planned station (``image_station``) on the way to
the windows, and the station's 64 bits reach the four windows through 71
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
6.91 ns of slack. The schedule of the specification (section 10.1) registers
F(n) as ``ff_sum`` at the end of slot 6 and y(n) one cycle later, so the lane
reduction and the station to the slicer are the same register. Its 932 um
still leave 2.05 ns of slack.

The decision and error broadcast (235 um) and the path reports (274 um)
stay under 600 um on this layout. The delay-line read reaches 612 um, with
5.59 ns of slack.

5 Notes
=======

The input and read registers of preload image B stand far from its macro,
so its read data (``u_macro/A_DOUT``, 1,316 um) and write data
(``write_data_q``, 1,269 um) run far, although the specification
(section 5) places these registers beside the macro. Both keep over 2 ns of
setup slack at the slow corner.

The plan covers setup at the slow corner in the functional mode only. Hold,
the fast corner and the shift mode are checked by sign-off and not here, and
the nets inside ``training`` are not part of the top's database.
