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

The buses of run 009 with a bit over 600 um are listed in this table, with
the planned bus that each one belongs to. Names are those of the flat
netlist.

================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
Bus                                                               Width  Longest (um)  Mean (um)  M1 %  M2 %  M3 %  M4 %  M5 %  Stations                      Buffers  Slack (ns)  Planned bus
================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
``u_feedback.image_station``                                         64          1871       1490   0.0   4.7  11.5  38.6  45.2                             1       64       2.511  Preload reload
``u_preload_store.g_image[0].u_image.read_data``                     64          1185        800   0.0   7.7  13.4  52.8  26.0  1 (windows), 0 (feedforward)       25       5.086  Preload reload
``u_preload_store.g_image[1].u_image.read_data``                     64          1568       1064   0.0   5.1  13.7  41.4  39.8  1 (windows), 0 (feedforward)       39       4.739  Preload reload
``to u_preload_store.g_image[0].u_image.write_data_q``               64          1026        608   0.0   5.2   9.9  53.4  31.5                             1       40       3.050  Preload save
``to u_preload_store.g_image[1].u_image.write_data_q``               64          1199        757   0.0   4.5  11.4  42.6  41.5                             1       54       2.916  Preload save
``u_feedback.g_window[0].u_window.g_lane[0].u_lane.coefficient``     16           964        795   0.0  19.2   9.8  60.1  10.9                             1       20       1.818  Preload save
``u_feedback.g_window[0].u_window.g_lane[2].u_lane.coefficient``     16           688        304   0.0  16.0  29.9  43.2  10.9                             1       14       1.886  Preload save
``u_feedback.g_window[2].u_window.g_lane[1].u_lane.coefficient``     16           774        400   0.0   9.5  20.7  37.0  32.8                             1       11       1.783  Preload save
``u_feedback.g_window[2].u_window.g_lane[2].u_lane.coefficient``     16           669        406   0.0  11.1  22.1  41.6  25.2                             1        9       1.609  Preload save
``u_feedback.g_window[2].u_window.g_lane[3].u_lane.coefficient``     16           657        432   0.0   9.1  23.2  52.0  15.8                             1       14       1.730  Preload save
``u_feedback.read_station``                                           6          1144       1117   0.0  14.9  11.4  28.2  45.6                             1        6       5.381  Delay-line read
``u_sample_port.symbol_field_sync``                                   1           674        674   0.0   3.3   3.8   0.0  93.0                             0        2       7.676  Sync flags with each symbol
``u_sample_port.symbol_seg_sync``                                     1           740        740   0.0   1.6  12.3  10.7  75.5                             0        2       7.610  Sync flags with each symbol
``u_training/field_strobe``                                           1           810        810   0.0   0.0   0.3  35.1  64.6                             0        0       2.269  Field sync strobe
``u_feedforward.ff_sum``                                             24           925        589   0.0   2.7  17.7   1.8  77.8                             0        8       2.220  Feedforward sum
``u_sample_port.pair_field_start``                                    1          1262       1262   0.0   1.5  44.8  21.8  31.8                             0        1       6.249  Sample stream
``u_sample_port.pair_last_segment``                                   1           784        784   0.0   1.2  64.9  33.9   0.0                             0        0       4.511  Sample stream
``u_sample_port.pair_seg_start``                                      1          1319       1319   0.0   0.4   4.1  24.4  71.1                             0        1       5.013  Sample stream
``u_sample_port.pair_strobe``                                         1          9636       9636   0.0  32.0  42.6  18.3   7.1                             0      132       2.618  Sample stream
``u_sample_port.pair_x0``                                            10           692        559   0.0  19.2  10.0  63.1   7.7                             0        0       4.779  Sample stream
``u_sample_port.pair_x1``                                            10           774        564   0.0  16.6   8.6  67.6   7.1                             0        0       6.518  Sample stream
``u_training/report``                                                52           664        393   0.0  12.1  18.8  55.9  13.2                             0        1       3.482  Path reports
``scan_in``                                                           4          1992       1463   0.0   0.6  32.4  42.6  24.4                             0        7  untimed
``smp_data``                                                         10           762        343   0.0   8.8  24.6  62.3   4.3                             0       30      23.726
``to u_preload_store.g_image[0].u_image.address_q``                   6           677        619   0.0  11.4  10.5  60.6  17.4                             0        6       4.829
``to u_preload_store.g_image[1].u_image.address_q``                   6           961        919   0.0   7.9  14.2  41.0  36.9                             0        6       4.433
``u_fec_port.fec_soft``                                               8           816        322   0.0  12.0  19.3  39.0  29.6                             0        3       4.458
``u_feedback.g_window[0].u_window.g_lane[0].u_lane.entry``            4           766        292   0.0  15.1  12.3  60.0  12.5                             0        4       1.543
``u_feedback.g_window[0].u_window.g_lane[1].u_lane.entry``            4           722        317   0.0   8.2  16.9  70.8   4.1                             0        6       1.498
``u_feedback.g_window[0].u_window.g_lane[2].u_lane.entry``            4          1502        509   0.0   7.4  10.6  73.4   8.6                             0        8       1.699
``u_feedback.g_window[1].u_window.g_lane[1].u_lane.entry``            4           822        469   0.0   9.5  12.2  19.3  59.0                             0        5       1.372
``u_feedback.g_window[2].u_window.g_bank[0].u_history.code``         81          1277        117   0.0  17.6  31.8  27.3  23.3                             0       19       1.853
``u_feedback.g_window[2].u_window.g_bank[1].u_history.code``         81          1659        127   0.0  18.1  28.1  35.7  18.0                             0        2       1.807
``u_feedback.g_window[2].u_window.g_word[3].word``                   88           839         50   0.0  24.6  46.7  10.7  18.0                             0       22       3.259
``u_feedback.g_window[2].u_window.g_word[4].word``                   88          1370         59   0.0  22.3  41.7  21.7  14.3                             0       37       2.977
``u_feedback.g_window[2].u_window.g_word[5].word``                   88           709         51   0.0  32.5  46.7  14.1   6.7                             0       23       3.200
``u_feedback.head_symbol``                                           10           763        446   0.0  18.4  58.6  12.0  11.0                             0       38       4.534
``u_feedback.lms_steps``                                             44          2949       2014   0.0   7.0  24.1  29.1  39.8                             0      177       2.134
``u_feedback.mu``                                                     4           850        774   0.0   6.1  12.4  35.8  45.8                             0        4       6.087
``u_feedback.save_pass``                                              4           822        271   0.0  28.0  39.3  14.7  17.9                             0       12       3.130
``u_feedback.symbol``                                                10           827        171   0.0  18.6  42.9  19.3  19.2                             0        8       4.539
``u_feedback.u_slicer.decision_code``                                 3          1071       1020   0.0   5.9  21.8  33.1  39.2                             0       10       2.490
``u_feedback.u_slicer.soft_value``                                    8          1137        882   0.0   3.1   6.6  63.0  27.4                             0       22       7.457
``u_feedback.u_slicer.y``                                            19           706        261   0.0   7.3  19.1  41.0  32.7                             0        3       5.513
``u_feedforward.lane_sum``                                          116           673        134   0.0  19.8  46.1  15.1  19.0                             0       67       1.442
``u_feedforward.update_shift``                                        4          1042        948   0.0  21.9  38.9  20.3  18.9                             0       44       2.273
``u_path_tracker.early_lag``                                         10           686        394   0.0   4.7  13.1  57.8  24.4                             0        0       2.514
``u_path_tracker.late_lag``                                          10           608        405   0.0   6.3  15.2  53.5  24.9                             0        0       2.653
``u_path_tracker.u_divider.quotient``                                 9           740        140   0.0  14.8  29.6  21.6  34.0                             0        9       2.057
``u_preload_store.port_flight``                                       3          1401        484   0.0  54.8  45.2   0.0   0.0                             0       23       6.590
``u_preload_store.reload_flight``                                     3          1225        427   0.0  43.0  48.4   8.6   0.0                             0       21       4.629
``u_register_file.capture_lead``                                     10           677        501   0.0  26.4  27.0  39.7   6.9                             0        3       5.361
``u_register_file.memory_address``                                    9          1437       1092   0.0  14.6  13.8  50.6  21.0                             0        9       4.237
``u_register_file.memory_data``                                      64           748        527   0.0  13.0  16.4  64.3   6.3                             0       53       5.055
``u_register_file.memory_select``                                     2          2024       1109   0.0  33.4  37.2  21.3   8.1                             0       27       3.626
``u_register_file.min_separation``                                   10           603        474   0.0  31.7  25.8  32.2  10.3                             0        1       4.974
``u_register_file.search_threshold``                                 10           695        469   0.0  13.1  24.9  47.0  14.9                             0        2       5.790
``u_sample_port.held_data``                                          10          1492        397   0.0   3.4  14.2  44.3  38.1                             0        1       7.103
``u_sample_port.slot``                                                4          1286        445   0.0  18.9  40.3   8.7  32.1                             0       14       1.768
``u_spi_target.frame_data``                                          16           717        506   0.0  13.9  37.6  26.8  21.7                             0       40       5.812
``u_spi_target.word_held``                                           24           959         95   0.0  18.0  37.8  14.1  30.1                             0        0       7.679
``u_training/mem_read_data``                                         64          1121        865   0.0   5.2  10.1  57.3  27.4                             0        0       6.576
================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================

Besides these buses, 42 single nets and 117 fanouts of select, enable and
reset logic run over 600 um. They are listed in ``bus_plan.tsv``. The
longest of the single nets are ``scan_en`` (120,588 um), ``pair_first``
(5,542 um) and the ``step`` strobe of the feedback filter (4,521 um).

4 Planned buses
===============

The buses of the long-bus table of the specification (section 15) are
compared with the layout in this table. Longest gives the longest bit on the
bus, and Over 600 um tells whether the bus has a bit in the table of
section 3.

============================  =====  =======  ===================================  ============  ===========  ==========
Planned bus                   Width  Planned  Measured                             Longest (um)  Over 600 um  Slack (ns)
============================  =====  =======  ===================================  ============  ===========  ==========
Preload reload                   64        1  1 (windows), 0 (feedforward)                 1871  yes               2.511
Preload save                     64        1                                    1          1199  yes               1.556
Delay-line read                  16        1                                    1          1144  yes               5.381
Decision and error broadcast      5        1  2 (windows 1 to 3), 0 (feedforward)           448  no                6.593
Window sums                      96        1                                    1           433  no                1.748
Sync flags with each symbol       2        1                                    0           740  yes               7.610
Field sync strobe                 1        0                                    0           810  yes               2.269
Feedforward sum                  24        1                                    0           925  yes               2.220
Sample stream                    24        0                                    0          9636  yes               2.618
Path reports                     52        0                                    0           664  yes               3.482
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
7.61 ns of slack. The schedule of the specification (section 10.1) registers
F(n) as ``ff_sum`` at the end of slot 6 and y(n) one cycle later, so the lane
reduction and the station to the slicer are the same register. Its 925 um
still leave 2.22 ns of slack.

The decision and error broadcast (448 um) and the window sums (433 um)
stay under 600 um on this layout.

5 Changes since run 008
=======================

Two changes of run 009 moved the buses. Every SRAM's input and read
registers are now fenced beside the macro, and the top's clock tree is
shallower (2.62 ns mean latency at the slow corner, against 3.61 ns). The
buses that changed are these.

* The preload buses now leave and reach their registers at the images.
  Image B's macro output (``u_macro/A_DOUT``, 1,316 um) and its input
  registers' own wires (``write_data_q``, 1,269 um) are gone from the list.
  The read registers of image A and B now drive 1,185 and 1,568 um to the
  reload station and the feedforward filter, and the save bus reaches the
  input registers over 1,026 and 1,199 um (``to ... write_data_q``).
* The delay line's read register now stands under the notch at its macro,
  so the delay-line read station is 1,144 um long, against 612 um.
* The window sums (``sum_station``, 677 um before) and the feedforward
  coefficient operands (765 um) now stay under 600 um, and the path reports
  from ``training`` (664 um) and the address bus into image A (677 um) went
  over it.
* The worst slack on a listed bus is 1.372 ns (lane entries of window 1),
  against 1.583 ns in run 008.

6 Known risks
=============

Three long buses were named as risks in the plan. Their figures on this
layout are these.

* Delay-line reads into the windows: the read station carries each word to
  the four windows' history registers over 1,144 um at most, with one
  station and 5.38 ns of slack, so it is far from binding.
* The 64-bit preload bus to the coefficient registers: the reload station
  (``image_station``) runs up to 1,871 um (mean 1,490 um) through 64
  repeaters with 2.51 ns of slack, and the read registers feed the
  feedforward filter's coefficient multiplexer straight, 1,568 um at most,
  with 4.74 ns. The save bus back to the images keeps 1.56 ns.
* The lane sums bound for the slicer: the feedforward lane sums
  (``lane_sum``, 116 bits, 673 um at most) have 1.44 ns of slack, the
  window sums (433 um) 1.75 ns and the feedforward sum (``ff_sum``, 925 um)
  2.22 ns. The lane sums are the tightest of the three risks.

7 Notes
=======

The plan covers setup at the slow corner in the functional mode only. Hold,
the fast corner and the shift mode are checked by sign-off and not here, and
the nets inside ``training`` are not part of the top's database.
