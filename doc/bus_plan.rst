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
measured on the routed and extracted top of release 2.0 in run 018.

``make bus-plan`` produces the plan from the routed top
(``build/iloilo/8_final.odb`` and the flow's SPEF of it), with the
functional constraints, the clock tree as built, the slow corner (1.08 V,
125 C) and the timing view of ``training`` written at that corner's RC
(``build/training/views_modes/training_slow.lib``). It writes the tables of
sections 3 and 4 and a TSV to ``build/checks/bus_plan/``. The target fails
on a missing input, a database without wires, a report line that it cannot
read or a negative slack.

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
units, such as ``pair_strobe``, this is the length of its whole tree. In run
008 the same measure, summed over all nets of the top, gave 2,702,673 um,
equal to the router's own total. A bus is listed when one of its bits is longer than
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

The buses of run 018 with a bit over 600 um are listed in this table, with
the planned bus that each one belongs to. Names are those of the flat
netlist.

================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ============================
Bus                                                               Width  Longest (um)  Mean (um)  M1 %  M2 %  M3 %  M4 %  M5 %  Stations                      Buffers  Slack (ns)  Planned bus
================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ============================
``u_feedback.image_station``                                         64          1916       1441   0.0   6.4  11.7  40.9  41.1                             1       64       2.320  Preload reload
``u_preload_store.g_image[0].u_image.read_data``                     64          1253        892   0.0   4.6  11.3  56.1  28.1  1 (windows), 0 (feedforward)       29       5.173  Preload reload
``u_preload_store.g_image[1].u_image.read_data``                     64          1452       1054   0.0   3.4  12.6  48.5  35.6  1 (windows), 0 (feedforward)       34       5.225  Preload reload
``to u_preload_store.g_image[0].u_image.write_data_q``               64          1079        731   0.0   2.8   8.3  56.4  32.5                             1       46       2.723  Preload save
``to u_preload_store.g_image[1].u_image.write_data_q``               64          1145        785   0.0   5.6   9.4  49.7  35.3                             1       54       2.756  Preload save
``u_feedback.g_window[0].u_window.g_lane[0].u_lane.coefficient``     16           637        558   0.0   5.3  25.2  14.2  55.3                             1       16       1.701  Preload save
``u_feedback.g_window[0].u_window.g_lane[1].u_lane.coefficient``     16           736        517   0.0   6.8  22.5  30.8  39.9                             1       13       1.737  Preload save
``u_feedback.g_window[1].u_window.g_lane[1].u_lane.coefficient``     16           937        557   0.0   4.4  17.3  46.4  31.9                             1       20       1.761  Preload save
``u_feedback.g_window[1].u_window.g_lane[3].u_lane.coefficient``     16           616        377   0.0   7.9  24.6  31.9  35.5                             1       15       1.517  Preload save
``u_feedback.g_window[3].u_window.g_lane[0].u_lane.coefficient``     16           657        479   0.0   5.8  13.0  52.5  28.8                             1       14       1.855  Preload save
``u_feedback.g_window[3].u_window.g_lane[1].u_lane.coefficient``     16           859        346   0.0  10.3  18.8  37.1  33.9                             1       13       1.823  Preload save
``u_feedback.read_station``                                           6          1119       1092   0.0   7.2  19.3  25.3  48.2                             1        6       4.924  Delay-line read
``u_feedback.u_slicer.decision_valid``                                1           991        991   0.0   1.8   7.9  48.1  42.1                             0        1       6.558  Decision and error broadcast
``u_feedback.g_window[1].u_window.window_sum``                       24           835        183   0.0  10.7  35.2  21.2  32.8                             1        3       2.059  Window sums
``u_feedback.sum_station``                                           96           998        166   0.0  10.6  29.3  26.8  33.3                             1        0       1.501  Window sums
``u_sample_port.symbol_field_sync``                                   1          1198       1198   0.0   1.2   4.2   4.4  90.1                             0        1       7.590  Sync flags with each symbol
``u_sample_port.symbol_seg_sync``                                     1          1227       1227   0.0   1.5   5.4   4.0  89.1                             0        2       7.546  Sync flags with each symbol
``u_training/field_strobe``                                           1           751        751   0.0   0.5   0.8  35.8  62.9                             0        0       2.202  Field sync strobe
``u_sample_port.pair_field_start``                                    1           823        823   0.0   5.0   5.3  33.0  56.8                             0        1       6.497  Sample stream
``u_sample_port.pair_last_segment``                                   1           717        717   0.0   0.1  64.2  35.7   0.0                             0        0       5.015  Sample stream
``u_sample_port.pair_seg_start``                                      1           979        979   0.0   4.0  11.3  29.3  55.4                             0        1       5.158  Sample stream
``u_sample_port.pair_strobe``                                         1          2482       2482   0.0   7.9  11.8  41.2  39.1                             0        7       3.071  Sample stream
``u_training/report``                                                52           874        426   0.0  10.5  20.6  48.1  20.8                             0       30       3.601  Path reports
``scan_in``                                                           4          2096       1918   0.0   0.2  34.6  36.5  28.8                             0        3  untimed
``smp_data``                                                         10           864        494   0.0   1.4  13.4  64.5  20.7                             0       18      24.600
``to u_feedback.g_window[2].u_window.g_lane[3].u_lane.entry``         3           658        473   0.0   5.0   1.6  79.0  14.4                             0        2       1.578
``to u_preload_store.g_image[0].u_image.address_q``                   6           708        674   0.0   3.4   6.8  66.1  23.7                             0        6       3.954
``to u_preload_store.g_image[1].u_image.address_q``                   6           979        924   0.0   2.4  10.1  48.7  38.8                             0        6       3.722
``u_feedback.g_window[1].u_window.g_lane[0].u_lane.entry``            4          1028        382   0.0   8.2  14.1   6.7  71.0                             0        5       1.495
``u_feedback.g_window[1].u_window.g_lane[1].u_lane.entry``            4          1123        486   0.0   9.1  26.2  11.5  53.3                             0       10       1.592
``u_feedback.g_window[1].u_window.g_lane[2].u_lane.entry``            4          1038        394   0.0   7.7  25.7   7.9  58.7                             0        7       1.421
``u_feedback.g_window[1].u_window.g_lane[3].u_lane.entry``            4           868        275   0.0  12.9  38.9   1.3  46.9                             0        6       1.484
``u_feedback.g_window[2].u_window.g_lane[0].u_lane.entry``            4           866        387   0.0  13.4  15.9  66.8   3.9                             0       10       1.501
``u_feedback.g_window[2].u_window.g_lane[1].u_lane.entry``            4          1576        583   0.0  12.1  19.4  52.7  15.9                             0        8       1.634
``u_feedback.g_window[2].u_window.g_lane[2].u_lane.entry``            4           739        342   0.0  28.1  11.9  54.2   5.9                             0        8       1.529
``u_feedback.g_window[2].u_window.g_lane[3].u_lane.entry``            4          1168        355   0.0   8.4  17.8  57.1  16.7                             0        5       1.621
``u_feedback.g_window[2].u_window.g_word[3].word``                   88          1400         50   0.0  21.5  46.8   3.3  28.3                             0        8       3.075
``u_feedback.g_window[2].u_window.g_word[4].word``                   88          1236         60   0.0  22.9  40.1  19.9  17.0                             0       41       2.959
``u_feedback.g_window[3].u_window.g_lane[1].u_lane.entry``            4           637        401   0.0   8.7  18.1  28.1  45.1                             0        5       1.454
``u_feedback.g_window[3].u_window.g_lane[2].u_lane.entry``            4           649        433   0.0   7.1  12.2  32.2  48.5                             0        6       1.388
``u_feedback.g_window[3].u_window.g_lane[3].u_lane.entry``            4          1060        334   0.0  12.4  25.4  29.2  33.0                             0        7       1.532
``u_feedback.head_symbol``                                           10           829        602   0.0  12.8  47.7  22.8  16.6                             0       44       3.445
``u_feedback.lms_steps``                                             44          2068       1830   0.0  10.1  21.2  38.1  30.6                             0      159       2.002
``u_feedback.mu``                                                     4           859        836   0.0   6.8  10.5  55.2  27.5                             0        7       6.251
``u_feedback.return_window``                                         12           745        236   0.0  14.1   9.0  28.1  48.8                             0        1       6.915
``u_feedback.return_word``                                            9          1823        621   0.0   3.8  14.0  49.1  33.1                             0        6       6.844
``u_feedback.save_pass``                                              4          1289        403   0.0  25.5  34.3  15.4  24.7                             0       16       2.999
``u_feedback.symbol``                                                10          1040        184   0.0  25.1  24.4  26.9  23.6                             0        6       3.612
``u_feedback.u_slicer.decision_code``                                 3          2092       1947   0.0   1.3   6.9  31.3  60.4                             0        7       2.255
``u_feedback.u_slicer.soft_value``                                    8          1243       1156   0.0   1.7   6.0   6.8  85.5                             0       13       7.547
``u_feedforward.pairs_seen``                                          3          1519        534   0.0   3.5  10.2  28.7  57.6                             0        2       6.681
``u_feedforward.update_shift``                                        4          1055        882   0.0  36.6  29.6  28.3   5.5                             0       40       1.945
``u_path_tracker.u_divider.divisor``                                 17          1925        170   0.0  10.1  17.1  49.4  23.4                             0        7       1.667
``u_preload_store.reload_flight``                                     3           953        332   0.0  38.1  54.9   7.0   0.0                             0       18       6.166
``u_register_file.memory_address``                                    9          1361       1021   0.0  14.0  15.6  51.4  19.0                             0       15       3.899
``u_register_file.memory_data``                                      64          1416        498   0.0  13.1  14.8  60.2  12.0                             0        7       2.766
``u_register_file.memory_select``                                     2          2162       1371   0.0  32.2  35.1  29.3   3.4                             0       33       2.242
``u_sample_port.held_data``                                          10          1121        323   0.0  15.5  22.9  21.0  40.7                             0        1       7.133
``u_sample_port.slot``                                                4          1044        390   0.0  19.3  34.3  10.3  36.1                             0       16       1.728
``u_spi_target.frame_data``                                          16          1090        694   0.0  12.9  23.6  28.4  35.2                             0       23       6.036
``u_training/mem_read_data``                                         64           983        781   0.0   8.3  13.1  54.6  24.0                             0        0       6.492
================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ============================

Besides these buses, 45 single nets and 113 fanouts of select, enable and
reset logic run over 600 um. They are listed in ``bus_plan.tsv``. The
longest of the single nets are ``scan_en`` (133,930 um), ``pair_first``
(6,854 um) and the ``step`` strobe of the feedback filter (3,854 um).

4 Planned buses
===============

The buses of the long-bus table of the specification (section 15) are
compared with the layout in this table. Longest gives the longest bit on the
bus, and Over 600 um tells whether the bus has a bit in the table of
section 3.

============================  =====  =======  ===================================  ============  ===========  ==========
Planned bus                   Width  Planned  Measured                             Longest (um)  Over 600 um  Slack (ns)
============================  =====  =======  ===================================  ============  ===========  ==========
Preload reload                   64        1  1 (windows), 0 (feedforward)                 1916  yes               2.320
Preload save                     64        1                                    1          1145  yes               1.517
Delay-line read                  16        1                                    1          1119  yes               4.924
Decision and error broadcast      5        1  2 (windows 1 to 3), 0 (feedforward)           991  yes               6.380
Window sums                      96        1                                    1           998  yes               1.501
Sync flags with each symbol       2        1                                    0          1227  yes               7.546
Field sync strobe                 1        0                                    0           751  yes               2.202
Feedforward sum                  24        1                                    0           505  no                2.399
Sample stream                    24        0                                    0          2482  yes               3.071
Path reports                     52        0                                    0           874  yes               3.601
============================  =====  =======  ===================================  ============  ===========  ==========

Four buses have other stations than planned, for reasons that the RTL gives.
The preload reload has its planned station (``image_station``) on the way to
the windows, and the station's 64 bits reach the four windows through 64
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
7.55 ns of slack. The schedule of the specification (section 10.1) registers
F(n) as ``ff_sum`` at the end of slot 6 and y(n) one cycle later, so the lane
reduction and the station to the slicer are the same register.

The feedforward sum (505 um, 2.40 ns of slack) stays under 600 um on this
layout.

5 Comparison with release 1.4
=============================

Release 2.0 is synthesized, placed and routed anew from its RTL, so every
bus has moved. The plan of release 1.4 (run 015) found 65 buses, 43 single
nets and 122 fanouts over 600 um, with a worst slack of 0.711 ns on the
feedforward lane sums. Release 2.0 has 61 buses, 45 single nets and 113
fanouts, with a worst slack of 1.388 ns on the lane entries of window 3. The
buses that changed most are given in this table, with the longest bit of
each planned bus.

======================================  ======================  ======================
Bus or net                              Release 1.4 (run 015)   Release 2.0 (run 018)
======================================  ======================  ======================
``u_feedforward.lane_sum``              693 um, 94 buffers,     under 600 um
                                        0.711 ns
``u_sample_port.pair_strobe``           10,537 um, 131          2,482 um, 7 buffers,
                                        buffers, 3.295 ns       3.071 ns
``u_feedforward.ff_sum``                920 um, 2.139 ns        505 um, 2.399 ns
window sums                             419 um, 1.708 ns        998 um, 1.501 ns
decision and error broadcast            473 um, 6.419 ns        991 um, 6.380 ns
``u_feedback.image_station``            1,910 um, 67 buffers,   1,916 um, 64 buffers,
                                        2.611 ns                2.320 ns
``eco1_net_551``, ``562``, ``564``      up to 1,926 um,         none
                                        5.038 ns
======================================  ======================  ======================

The three ``eco1_net`` nets were the select nets that ECO 1 added to the
routed top. In release 2.0 that logic is part of the RTL and is synthesized
with the rest of the feedforward filter.

6 Known risks
=============

Three long buses were named as risks in the plan. Their figures on the
layout of run 018 are these.

* Delay-line reads into the windows: the read station carries each word to
  the four windows' history registers over 1,119 um at most, with one
  station and 4.92 ns of slack, so it is far from binding.
* The 64-bit preload bus to the coefficient registers: the reload station
  (``image_station``) runs up to 1,916 um (mean 1,441 um) through 64
  repeaters with 2.32 ns of slack, and the read registers feed the
  feedforward filter's coefficient multiplexer directly, 1,452 um at most,
  with 5.17 ns. The save bus back to the images keeps 1.52 ns.
* The lane sums bound for the slicer: the feedforward lane sums stay under
  600 um, the window sums (``sum_station``, 96 bits, 998 um at most) have
  1.50 ns of slack and the feedforward sum (``ff_sum``, 505 um) 2.40 ns.
  The lowest slack of a listed bus, 1.388 ns, is on the lane entries of
  window 3.

7 Notes
=======

The plan covers setup at the slow corner in the functional mode only. Hold,
the fast corner and the shift mode are checked by sign-off and not here, and
the nets inside ``training`` are not part of the top's database.
