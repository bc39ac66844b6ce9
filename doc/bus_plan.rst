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
measured on the routed and extracted top of release 1.2, the layout of ECO
1, in run 013. Section 5 gives what ECO 1 changed against release 1.1.
ECO 2 of release 1.3 changed no bus. On its top in run 014 the check found
the same 65 buses, 43 single nets and 122 fanouts over 600 um, with a worst
slack of 0.705 ns on ``u_feedforward.lane_sum``, 9 ps less than in run 013
because neighbouring wires were rerouted.

``make bus-plan`` produces the plan from the routed top
(``build/iloilo-eco1/8_final.odb`` and the flow's SPEF of it), with the
functional constraints, the clock tree as built, the slow corner (1.08 V,
125 C) and the timing view of ``training`` written at that corner's RC
(``build/training/views_rc/training_slow.lib``). ``TOP_LEVEL=iloilo``
gives the plan of the release 1.1 top. It writes the tables of sections 3 and 4 and a TSV to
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

The buses of run 013 with a bit over 600 um are listed in this table, with
the planned bus that each one belongs to. Names are those of the flat
netlist, and the nets that ECO 1 added are named ``eco1_net_*`` by the ECO
stage.

================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
Bus                                                               Width  Longest (um)  Mean (um)  M1 %  M2 %  M3 %  M4 %  M5 %  Stations                      Buffers  Slack (ns)  Planned bus
================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
``u_feedback.image_station``                                         64          1910       1493   0.0   5.1  11.6  37.5  45.8                             1       67       2.616  Preload reload
``u_preload_store.g_image[0].u_image.read_data``                     64          1193        794   0.0   6.6  10.3  54.3  28.7  1 (windows), 0 (feedforward)       29       5.031  Preload reload
``u_preload_store.g_image[1].u_image.read_data``                     64          1500       1068   0.0   4.6  12.5  41.7  41.2  1 (windows), 0 (feedforward)       36       4.904  Preload reload
``to u_preload_store.g_image[0].u_image.write_data_q``               64          1018        608   0.0   4.9  10.3  53.8  31.0                             1       42       3.134  Preload save
``to u_preload_store.g_image[1].u_image.write_data_q``               64          1173        762   0.0   4.6  11.8  42.4  41.2                             1       53       2.884  Preload save
``u_feedback.g_window[0].u_window.g_lane[0].u_lane.coefficient``     16           941        787   0.0  18.5  10.0  63.0   8.5                             1       19       1.719  Preload save
``u_feedback.g_window[2].u_window.g_lane[1].u_lane.coefficient``     16           741        409   0.0   8.2  18.9  38.8  34.2                             1       11       1.963  Preload save
``u_feedback.g_window[2].u_window.g_lane[2].u_lane.coefficient``     16           632        412   0.0   6.7  25.1  44.0  24.3                             1        9       1.860  Preload save
``u_feedback.g_window[2].u_window.g_lane[3].u_lane.coefficient``     16           664        452   0.0   7.3  16.9  50.7  25.2                             1       14       1.646  Preload save
``u_feedback.read_station``                                           6          1113       1099   0.0  11.5  12.5  30.9  45.0                             1        6       5.423  Delay-line read
``u_sample_port.symbol_field_sync``                                   1           665        665   0.0   2.5   9.7   0.4  87.4                             0        2       7.576  Sync flags with each symbol
``u_sample_port.symbol_seg_sync``                                     1           744        744   0.0   2.6   2.2  11.5  83.8                             0        2       7.700  Sync flags with each symbol
``u_training/field_strobe``                                           1           820        820   0.0   0.0   0.5  34.8  64.7                             0        0       2.156  Field sync strobe
``u_feedforward.ff_sum``                                             24           920        586   0.0   2.4  18.8   2.1  76.7                             0        8       2.142  Feedforward sum
``eco1_net_551``                                                      1           797        797   0.0  36.8  44.5  15.5   3.1                             0       11       5.044  Sample stream
``eco1_net_562``                                                      1           625        625   0.0  26.0  43.6  14.4  16.1                             0        7       5.858  Sample stream
``eco1_net_564``                                                      1          1920       1920   0.0  32.1  48.0  17.0   2.9                             0       30       5.044  Sample stream
``u_sample_port.pair_field_start``                                    1          1273       1273   0.0   0.4  12.0  23.8  63.8                             0        1       6.503  Sample stream
``u_sample_port.pair_last_segment``                                   1           864        864   0.0   1.3  21.8  31.2  45.8                             0        0       4.485  Sample stream
``u_sample_port.pair_seg_start``                                      1          1312       1312   0.0   0.7   3.5  24.5  71.3                             0        1       5.127  Sample stream
``u_sample_port.pair_strobe``                                         1         10536      10536   0.0  29.6  42.4  21.0   7.0                             0      131       3.300  Sample stream
``u_sample_port.pair_x0``                                            10           690        554   0.0  20.1  10.8  63.6   5.4                             0        0       4.740  Sample stream
``u_sample_port.pair_x1``                                            10           798        565   0.0   9.0   8.1  75.4   7.6                             0        0       6.494  Sample stream
``u_training/report``                                                52           694        402   0.0  12.9  18.4  53.4  15.2                             0        1       3.564  Path reports
``scan_in``                                                           4          2066       1495   0.0   0.6  43.4  41.5  14.5                             0        6  untimed
``smp_data``                                                         10           774        345   0.0   5.9  20.8  65.3   7.9                             0       30      23.623
``to u_preload_store.g_image[0].u_image.address_q``                   6           680        639   0.0   5.5  12.2  63.9  18.4                             0        6       4.551
``to u_preload_store.g_image[1].u_image.address_q``                   6           955        923   0.0   0.7   8.3  48.1  42.9                             0        6       3.866
``u_fec_port.fec_soft``                                               8           810        319   0.0  16.9  26.5  33.8  22.8                             0        4       4.541
``u_feedback.g_window[0].u_window.g_lane[0].u_lane.entry``            4           747        295   0.0  13.1  14.8  62.8   9.3                             0        7       1.495
``u_feedback.g_window[0].u_window.g_lane[1].u_lane.entry``            4           739        322   0.0  12.2  19.7  65.9   2.2                             0        7       1.548
``u_feedback.g_window[0].u_window.g_lane[2].u_lane.entry``            4          1297        461   0.0   7.4  13.9  70.0   8.7                             0        8       1.608
``u_feedback.g_window[0].u_window.g_lane[3].u_lane.entry``            4           604        330   0.0   9.0  17.0  16.0  58.0                             0        7       1.615
``u_feedback.g_window[0].u_window.g_word[3].word``                   88           615         47   0.0  23.0  43.8  25.1   8.1                             0        7       3.098
``u_feedback.g_window[1].u_window.g_lane[1].u_lane.entry``            4           835        515   0.0   8.9  13.7  17.1  60.2                             0       10       1.705
``u_feedback.g_window[2].u_window.g_bank[0].u_history.code``         81          1291        121   0.0  16.9  31.7  28.2  23.1                             0        2       1.863
``u_feedback.g_window[2].u_window.g_bank[1].u_history.code``         81          1648        132   0.0  15.7  27.6  37.5  19.2                             0        2       1.773
``u_feedback.g_window[2].u_window.g_word[3].word``                   88           833         47   0.0  26.3  45.4  11.3  17.1                             0        9       3.331
``u_feedback.g_window[2].u_window.g_word[4].word``                   88          1372         57   0.0  21.1  41.6  23.7  13.6                             0       25       3.004
``u_feedback.g_window[2].u_window.g_word[5].word``                   88           705         50   0.0  28.1  48.1  17.6   6.2                             0       10       3.328
``u_feedback.g_window[3].u_window.g_lane[2].u_lane.entry``            4           600        364   0.0   6.1  13.1  17.0  63.9                             0        8       1.576
``u_feedback.head_symbol``                                           10           776        439   0.0  19.1  53.0  12.6  15.3                             0       43       4.539
``u_feedback.lms_steps``                                             44          2861       1965   0.0   7.0  25.0  27.8  40.2                             0      177       1.961
``u_feedback.mu``                                                     4           843        764   0.0   6.8  15.0  35.2  43.0                             0        5       6.050
``u_feedback.save_pass``                                              4           928        301   0.0  22.1  47.6  14.1  16.2                             0       16       3.330
``u_feedback.symbol``                                                10           841        178   0.0  18.8  45.0  19.4  16.8                             0        7       4.621
``u_feedback.u_slicer.decision_code``                                 3          1031        994   0.0   4.5  19.5  33.9  42.1                             0       11       2.434
``u_feedback.u_slicer.soft_value``                                    8          1131        765   0.0   3.4   9.0  64.2  23.5                             0       23       7.235
``u_feedback.u_slicer.y``                                            19           871        306   0.0   9.1  18.1  39.4  33.4                             0        3       5.393
``u_feedforward.lane_sum``                                          116           693        176   0.0  16.2  37.0  22.0  24.8                             0       94       0.714
``u_feedforward.update_shift``                                        4          1199       1080   0.0  20.5  41.4  17.3  20.8                             0       48       2.414
``u_path_tracker.early_lag``                                         10           683        384   0.0   7.4  11.1  56.3  25.3                             0        0       2.772
``u_path_tracker.u_divider.quotient``                                 9           790        145   0.0  13.4  27.3  22.9  36.4                             0        9       2.106
``u_preload_store.port_flight``                                       3          1491        514   0.0  52.7  45.0   2.3   0.0                             0       24       5.846
``u_preload_store.reload_flight``                                     3          1259        439   0.0  40.3  45.4  14.4   0.0                             0       22       3.668
``u_register_file.capture_lead``                                     10           693        526   0.0  27.6  25.0  35.0  12.5                             0        1       5.178
``u_register_file.memory_address``                                    9          1425       1083   0.0  21.9  19.9  43.8  14.4                             0       10       3.905
``u_register_file.memory_data``                                      64           731        528   0.0  13.1  16.9  63.9   6.2                             0       51       4.984
``u_register_file.memory_select``                                     2          2279       1232   0.0  28.4  32.0  27.9  11.7                             0       29       3.742
``u_register_file.search_threshold``                                 10           641        466   0.0  23.7  23.8  37.9  14.6                             0        2       5.899
``u_sample_port.held_data``                                          10          1499        396   0.0   5.9  12.6  42.6  38.9                             0        1       7.068
``u_sample_port.slot``                                                4          1440        642   0.0  24.0  40.9   6.3  28.8                             0       32       1.498
``u_spi_target.frame_data``                                          16           752        506   0.0  15.9  40.1  24.1  19.8                             0       41       5.851
``u_spi_target.word_held``                                           24           957         98   0.0  15.6  35.5  14.0  34.9                             0        0       7.442
``u_training/mem_read_data``                                         64          1134        852   0.0   6.0  10.7  56.9  26.3                             0        0       6.427
================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================

Besides these buses, 43 single nets and 122 fanouts of select, enable and
reset logic run over 600 um. They are listed in ``bus_plan.tsv``. The
longest of the single nets are ``scan_en`` (130,366 um), ``pair_first``
(7,101 um) and the ``step`` strobe of the feedback filter (5,257 um).

4 Planned buses
===============

The buses of the long-bus table of the specification (section 15) are
compared with the layout in this table. Longest gives the longest bit on the
bus, and Over 600 um tells whether the bus has a bit in the table of
section 3.

============================  =====  =======  ===================================  ============  ===========  ==========
Planned bus                   Width  Planned  Measured                             Longest (um)  Over 600 um  Slack (ns)
============================  =====  =======  ===================================  ============  ===========  ==========
Preload reload                   64        1  1 (windows), 0 (feedforward)                 1910  yes               2.616
Preload save                     64        1                                    1          1173  yes               1.646
Delay-line read                  16        1                                    1          1113  yes               5.423
Decision and error broadcast      5        1  2 (windows 1 to 3), 0 (feedforward)           473  no                6.421
Window sums                      96        1                                    1           419  no                1.711
Sync flags with each symbol       2        1                                    0           744  yes               7.576
Field sync strobe                 1        0                                    0           820  yes               2.156
Feedforward sum                  24        1                                    0           920  yes               2.142
Sample stream                    24        0                                    0         10536  yes               3.300
Path reports                     52        0                                    0           694  yes               3.564
============================  =====  =======  ===================================  ============  ===========  ==========

Four buses have other stations than planned, for reasons that the RTL gives.
The preload reload has its planned station (``image_station``) on the way to
the windows, and the station's 64 bits reach the four windows through 67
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
7.58 ns of slack. The schedule of the specification (section 10.1) registers
F(n) as ``ff_sum`` at the end of slot 6 and y(n) one cycle later, so the lane
reduction and the station to the slicer are the same register. Its 920 um
still leave 2.14 ns of slack.

The decision and error broadcast (473 um) and the window sums (419 um)
stay under 600 um on this layout.

5 Changes
=========

5.1 Release 1.2
---------------

ECO 1 copied the changed cones of the feedforward lane sums, the pair
count, the image loads and the window enables into the routed top of
release 1.1 (run 012, the layout of run 010) and removed the old ones. No
start cell moved. The buses that changed are given in this table, from the
tables of run 012 and run 013. Every other listed bus kept its stations and
buffers and its longest bit within 1 um, and its slack moved by 0.12 ns at
most (0.113 ns on the coefficients of window 0's lane 0), because the
partition's view is now written at the slow corner's RC. Some fanouts of
select and enable logic in the feedforward filter became shorter, because
their old loads went with the removed cones.

======================================  ===================  ===================  ========================
Bus or net                              Run 012 (1.1)        Run 013 (1.2)        Cause
======================================  ===================  ===================  ========================
``u_feedforward.lane_sum``              657 um, 70 buffers,  693 um, 94 buffers,  new adder cones at
                                        1.495 ns             0.714 ns             synthesis sizes
``u_sample_port.slot``                  1,226 um, 23         1,440 um, 32         new loads of the tags
                                        buffers, 1.627 ns    buffers, 1.498 ns    and enables
``u_sample_port.pair_strobe``           10,034 um, 127       10,536 um, 131       new loads of the pair
                                        buffers, 3.345 ns    buffers, 3.300 ns    count
``eco1_net_551``, ``562``, ``564``      none                 797, 625 and         restart and flush
                                                             1,920 um, 5.04 ns    select of the 116 lane
                                                                                  sum registers
``u_feedforward.product_valid``         none                 626 um, 8 buffers,   new register
                                                             5.386 ns
======================================  ===================  ===================  ========================

Three fanouts of the old cones (``u_feedback._2588_``,
``u_feedforward._11552_`` and one of window 0) went with the gates that
the ECO removed. The routed length of all signal nets rose from 2,700,180
um to 2,746,490 um (1.7%), by sign-off's measure. The lane sums are the
lowest slack of a listed bus, on the flow's own SPEF, which carries the
platform's reduced via resistance. Sign-off gives 0.626 ns on the same
paths at maximum RC.

5.2 Run 008 to run 010
----------------------


Three changes moved the buses. Every SRAM's input and read registers are
now fenced beside the macro, the top's clock tree is shallower (2.56 ns mean
latency at the slow corner, against 3.61 ns), and the router is kept out of
the notch. The buses that changed are these.

* The preload buses now leave and reach their registers at the images.
  Image B's macro output (``u_macro/A_DOUT``, 1,316 um) and its input
  registers' own wires (``write_data_q``, 1,269 um) are gone from the list.
  The read registers of image A and B now drive 1,193 and 1,500 um to the
  reload station and the feedforward filter, and the save bus reaches the
  input registers over 1,018 and 1,173 um (``to ... write_data_q``).
* The delay line's read register now stands under the notch at its macro,
  so the delay-line read station is 1,113 um long, against 612 um.
* The window sums (``sum_station``, 677 um before) and the feedforward
  coefficient operands (765 um) now stay under 600 um, and the path reports
  from ``training`` (694 um) and the address bus into image A (680 um) went
  over it.
* The worst slack on a listed bus is 1.495 ns (the feedforward lane sums),
  against 1.583 ns on the lane entries of window 1 in run 008.

6 Known risks
=============

Three long buses were named as risks in the plan. Their figures on the
layout of run 013 are these.

* Delay-line reads into the windows: the read station carries each word to
  the four windows' history registers over 1,113 um at most, with one
  station and 5.42 ns of slack, so it is far from binding.
* The 64-bit preload bus to the coefficient registers: the reload station
  (``image_station``) runs up to 1,910 um (mean 1,493 um) through 67
  repeaters with 2.62 ns of slack, and the read registers feed the
  feedforward filter's coefficient multiplexer directly, 1,500 um at most,
  with 4.90 ns. The save bus back to the images keeps 1.65 ns.
* The lane sums bound for the slicer: the feedforward lane sums
  (``lane_sum``, 116 bits, 693 um at most) have 0.71 ns of slack, the
  lowest of any listed bus, the window sums (419 um) 1.71 ns and the
  feedforward sum (``ff_sum``, 920 um) 2.14 ns.

7 Notes
=======

The plan covers setup at the slow corner in the functional mode only. Hold,
the fast corner and the shift mode are checked by sign-off and not here, and
the nets inside ``training`` are not part of the top's database.
