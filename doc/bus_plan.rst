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
measured on the routed and extracted top of release 3.0 in run 021.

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

The buses of run 021 with a bit over 600 um are listed in this table, with
the planned bus that each one belongs to. Names are those of the flat
netlist.

===================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
Bus                                                                  Width  Longest (um)  Mean (um)  M1 %  M2 %  M3 %  M4 %  M5 %  Stations                      Buffers  Slack (ns)  Planned bus
===================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================
``to u_feedback.g_window[2].u_window.g_lane[0].u_lane.coefficient``     16           714        207   0.0  16.0  32.1   9.7  42.2                             1       14       1.691  Preload reload
``to u_feedforward.coefficient_operand``                                64           653        278   0.0  20.5  20.9  35.9  22.6                             0       78       1.698  Preload reload
``u_feedback.image_station``                                            64          1893       1400   0.0   4.6  17.3  38.0  40.0                             1       63       2.267  Preload reload
``u_preload_store.g_image[0].u_image.read_data``                        64          1195        798   0.0   5.1  10.8  49.7  34.4  1 (windows), 0 (feedforward)       20       5.055  Preload reload
``u_preload_store.g_image[1].u_image.read_data``                        64          1456       1025   0.0   4.5  13.3  39.7  42.5  1 (windows), 0 (feedforward)       23       4.158  Preload reload
``to u_preload_store.g_image[0].u_image.write_data_q``                  64           966        611   0.0   5.1  11.6  53.3  29.9                             1       41       3.192  Preload save
``to u_preload_store.g_image[1].u_image.write_data_q``                  64          1116        761   0.0   4.1  12.6  42.7  40.6                             1       54       3.297  Preload save
``u_feedback.g_window[0].u_window.g_lane[0].u_lane.coefficient``        16          1145        987   0.0   7.1  10.3  56.0  26.6                             1       21       1.826  Preload save
``u_feedback.g_window[1].u_window.g_lane[1].u_lane.coefficient``        16           656        430   0.0   6.0  30.4   9.9  53.7                             1        4       1.680  Preload save
``u_feedback.g_window[2].u_window.g_lane[1].u_lane.coefficient``        16           707        414   0.0   7.3  19.0  60.4  13.4                             1        6       1.830  Preload save
``u_feedback.g_window[2].u_window.g_lane[2].u_lane.coefficient``        16           728        490   0.0   8.6  13.6  62.9  14.9                             1        6       1.784  Preload save
``u_feedback.g_window[3].u_window.g_lane[0].u_lane.coefficient``        16           775        594   0.0   4.5  11.2  33.8  50.5                             1        3       1.773  Preload save
``u_feedback.read_station``                                              6           885        833   0.0   8.0  23.4  31.5  37.1                             1        6       5.417  Delay-line read
``u_sample_port.symbol_field_sync``                                      1           658        658   0.0   5.2   6.1   2.0  86.7                             0        2       7.627  Sync flags with each symbol
``u_sample_port.symbol_seg_sync``                                        1           717        717   0.0   1.0   5.6  13.0  80.4                             0        2       7.779  Sync flags with each symbol
``u_training/field_strobe``                                              1           676        676   0.0   0.0   1.4  38.8  59.8                             0        0       2.431  Field sync strobe
``u_feedforward.ff_sum``                                                24           644        517   0.0   3.9  12.6   8.7  74.8                             0        4       2.384  Feedforward sum
``u_sample_port.pair_field_start``                                       1          1309       1309   0.0   0.7  53.3  20.3  25.7                             0        0       6.781  Sample stream
``u_sample_port.pair_last_segment``                                      1          1274       1274   0.0  10.0  69.9  20.1   0.0                             0        1       4.440  Sample stream
``u_sample_port.pair_seg_start``                                         1          1322       1322   0.0   0.4  11.3  23.5  64.9                             0        1       5.315  Sample stream
``u_sample_port.pair_strobe``                                            1          2452       2452   0.0   5.5  16.4  43.8  34.3                             0        6       3.637  Sample stream
``u_sample_port.pair_x0``                                               10           685        601   0.0  32.7  12.1  49.3   5.9                             0        0       4.516  Sample stream
``u_sample_port.pair_x1``                                               10           617        581   0.0  16.9  11.2  66.1   5.8                             0        0       6.368  Sample stream
``u_training/report``                                                   52           928        507   0.0  11.1  14.3  48.9  25.7                             0        0       3.587  Path reports
``scan_in``                                                              4          2067       1627   0.0   0.4  28.9  35.6  35.2                             0        5  untimed
``smp_data``                                                            10           748        339   0.0   4.5  23.3  53.8  18.4                             0       20      24.236
``to u_feedback.u_delay_line.address_q``                                 9           738        688   0.0   5.4  18.8   8.8  67.0                             0        9       3.091
``to u_preload_store.g_image[1].u_image.address_q``                      6           952        910   0.0   7.1  12.0  35.1  45.7                             0        6       4.097
``u_fec_port.fec_decision``                                              3           711        372   0.0  14.4  22.4  62.8   0.4                             0        2       4.229
``u_fec_port.fec_soft``                                                  8          1187        514   0.0  10.3  17.5  31.5  40.6                             0       12       4.211
``u_feedback.begin_now``                                                 4           817        322   0.0   5.9  29.7  21.9  42.5                             0        0       2.825
``u_feedback.g_window[0].u_window.g_lane[1].u_lane.entry``               4           652        328   0.0   9.5  15.2  11.5  63.8                             0        5       1.627
``u_feedback.g_window[0].u_window.g_lane[3].u_lane.entry``               4           677        392   0.0  12.9  12.5  35.3  39.3                             0        6       1.522
``u_feedback.g_window[1].u_window.g_lane[0].u_lane.entry``               4          1158        422   0.0   5.6  21.2  24.9  48.3                             0        5       1.526
``u_feedback.g_window[1].u_window.g_lane[1].u_lane.entry``               4           743        307   0.0   8.9  28.6  22.5  40.0                             0        6       1.498
``u_feedback.g_window[1].u_window.g_lane[3].u_lane.entry``               4          1054        354   0.0  12.8  14.7  20.5  52.0                             0        5       1.463
``u_feedback.g_window[1].u_window.g_word[2].word``                      88           832         54   0.0  21.6  53.2  10.0  15.3                             0       17       3.075
``u_feedback.g_window[2].u_window.g_word[3].word``                      88          1135         62   0.0  21.2  49.3  10.9  18.6                             0       69       3.156
``u_feedback.g_window[2].u_window.g_word[4].word``                      88          1085         57   0.0  23.0  41.5  21.1  14.4                             0       23       2.787
``u_feedback.g_window[2].u_window.g_word[5].word``                      88           838         53   0.0  27.2  51.3  19.0   2.5                             0       48       3.152
``u_feedback.g_window[3].u_window.g_bank[0].u_history.held_pair``        6           637        130   0.0   8.8  11.4   2.0  77.7                             0        3       6.557
``u_feedback.g_window[3].u_window.g_lane[2].u_lane.entry``               4           654        272   0.0  18.3  23.6  32.0  26.1                             0        7       1.512
``u_feedback.head_symbol``                                              10           706        437   0.0  17.3  56.1  15.4  11.1                             0       42       3.809
``u_feedback.lms_steps``                                                44          3033       2436   0.0   6.7  22.1  30.7  40.5                             0      163       1.966
``u_feedback.mu``                                                        4           750        702   0.0   4.9  12.0  42.3  40.8                             0        6       6.441
``u_feedback.return_window``                                            12           799        191   0.0   8.9  18.1  16.5  56.5                             0        1       6.919
``u_feedback.return_word``                                               9          1579        546   0.0   4.4   8.3  51.1  36.2                             0        4       6.524
``u_feedback.save_pass``                                                 4           928        337   0.0  20.1  27.9  14.9  37.1                             0       13       3.081
``u_feedback.u_delay_line.write_data_q``                                16          1370        204   0.0  19.1  25.2  12.1  43.6                             0       22       7.545
``u_feedback.u_slicer.decision_code``                                    3          1476       1417   0.0   2.8   2.6  26.1  68.4                             0        5       2.053
``u_feedback.u_slicer.soft_value``                                       8          1181        966   0.0   2.1   5.4  60.6  31.9                             0       14       7.516
``u_feedforward.coefficient_operand``                                   64          1543        412   0.0  16.7  23.1  43.2  17.0                             0      197       1.492
``u_feedforward.update_shift``                                           4          1298       1159   0.0  18.3  30.1  26.1  25.6                             0       39       2.242
``u_preload_store.g_image[1].header_starts``                            40           667         49   0.0  29.0  34.4  16.5  20.1                             0        8       7.255
``u_preload_store.reload_flight``                                        3           957        344   0.0  45.2  50.1   4.7   0.0                             0       20       5.499
``u_register_file.memory_address``                                       9          1489       1223   0.0  14.3  16.4  48.8  20.5                             0       14       4.537
``u_register_file.memory_data``                                         64           766        545   0.0  12.9  13.6  61.6  11.8                             0        2       5.779
``u_register_file.memory_select``                                        2          2363       1456   0.0  29.8  28.4  40.1   1.6                             0       39       3.143
``u_register_file.min_separation``                                      10           610        394   0.0  15.5  25.8  52.9   5.8                             0        1       4.827
``u_sample_port.held_data``                                             10          1366        436   0.0  12.0  13.1  20.8  54.1                             0        4       6.955
``u_sample_port.slot``                                                   4           898        443   0.0  23.5  46.6   3.5  26.4                             0       13       1.698
``u_spi_target.bit_count``                                               5           805        199   0.0   9.6  12.8   8.4  69.2                             0        2       7.404
``u_spi_target.frame_data``                                             16           873        534   0.0  11.3  33.7  26.8  28.2                             0       21       6.141
``u_spi_target.word_held``                                              24           678         92   0.0  16.4  33.2   9.0  41.4                             0       20       7.759
``u_training/mem_read_data``                                            64           997        778   0.0   9.5  12.5  59.0  18.9                             0        0       6.353
===================================================================  =====  ============  =========  ====  ====  ====  ====  ====  ============================  =======  ==========  ===========================

Besides these buses, 50 single nets and 105 fanouts of select, enable and
reset logic run over 600 um in run 021. They are listed in
``bus_plan.tsv``. The longest of the single nets are ``scan_en``
(140,643 um), the ``step`` strobe of the feedback filter (5,835 um) and
``pair_first`` (5,648 um).

4 Planned buses
===============

The buses of the long-bus table of the specification (section 15) are
compared with the layout of run 021 in this table. Longest gives the longest
bit on the bus, and Over 600 um tells whether the bus has a bit in the table
of section 3.

============================  =====  =======  ===================================  ============  ===========  ==========
Planned bus                   Width  Planned  Measured                             Longest (um)  Over 600 um  Slack (ns)
============================  =====  =======  ===================================  ============  ===========  ==========
Preload reload                   64        1  1 (windows), 0 (feedforward)                 1893  yes               2.267
Preload save                     64        1                                    1          1145  yes               1.680
Delay-line read                  16        1                                    1           885  yes               5.417
Decision and error broadcast      5        1  2 (windows 1 to 3), 0 (feedforward)           480  no                6.782
Window sums                      96        1                                    1           417  no                1.668
Sync flags with each symbol       2        1                                    0           717  yes               7.627
Field sync strobe                 1        0                                    0           676  yes               2.431
Feedforward sum                  24        1                                    0           644  yes               2.384
Sample stream                    24        0                                    0          2452  yes               3.637
Path reports                     52        0                                    0           928  yes               3.189
============================  =====  =======  ===================================  ============  ===========  ==========

Four buses have other stations than planned, for reasons that the RTL gives.
The preload reload has its planned station (``image_station``) on the way to
the windows, and the station's 64 bits reach the four windows through 63
buffers in run 021. It has none on the way to the feedforward filter. The
filter requests each image word three cycles before the slot that reads it,
and the preload store returns the word after exactly three cycles, so the
word goes straight into the multiplexer in front of its coefficient words.
In run 021 the output of that multiplexer, whose loads are mostly the
``coefficient_operand`` registers, is over 600 um as well (653 um,
1.698 ns). The decision and error broadcast carries no decision code to
windows 1 to 3, which take their decisions from the delay line. Only
window 0 takes the broadcast code, for its newest decisions that the delay
line does not hold yet. The error sign reaches windows 1 to 3 through the
broadcast station and ``update_error``, which takes the sign at each step
and holds it for the lane pass that follows, and it reaches the feedforward
filter's own ``sign_latest`` register directly. The sync flags are
registered in the sample port with the strobe of their pair and held for
the whole symbol, so the FEC output registers take them directly at the
fall of ``fec_div``, with 7.63 ns of slack in run 021. The schedule of the
specification (section 10.1) registers F(n) as ``ff_sum`` at the end of
slot 6 and y(n) one cycle later, so the lane reduction and the station to
the slicer are the same register.

On the layout of run 021 the feedforward sum is over 600 um (644 um,
2.38 ns of slack), where run 018 had 505 um. The decision and error
broadcast (480 um, 6.78 ns) and the window sums (417 um, 1.67 ns) stay
under 600 um in run 021.

5 Comparison with release 2.0
=============================

Release 3.0 carries the function of release 2.1 (release 2.0 with ECO 4)
in its RTL. Its top is synthesized, placed and routed anew, so every bus of
the top has moved, while ``training`` keeps its layout. Release 2.0
(run 018) has 61 buses, 45 single nets and 113 fanouts over 600 um, with a
worst slack of 1.388 ns on the lane entries of window 3. Release 3.0
(run 021) has 65 buses, 50 single nets and 105 fanouts, with a worst slack
of 1.463 ns on the lane entries of window 1. The buses and nets that changed
most are given in this table, with the longest bit of the planned buses
among them.

========================================  ======================  ======================
Bus or net                                Release 2.0 (run 018)   Release 3.0 (run 021)
========================================  ======================  ======================
``u_feedback.image_station``              1,916 um, 64 buffers,   1,893 um, 63 buffers,
                                          2.320 ns                2.267 ns
``u_feedforward.coefficient_operand``     under 600 um            1,543 um, 197 buffers,
                                                                  1.492 ns
``to u_feedforward.coefficient_operand``  not listed              653 um, 78 buffers,
                                                                  1.698 ns
``u_feedback.lms_steps``                  2,068 um, 159 buffers,  3,033 um, 163 buffers,
                                          2.002 ns                1.966 ns
``u_sample_port.pair_strobe``             2,482 um, 7 buffers,    2,452 um, 6 buffers,
                                          3.071 ns                3.637 ns
``u_feedback.u_slicer.decision_code``     2,092 um, 2.255 ns      1,476 um, 2.053 ns
``u_feedforward.ff_sum``                  505 um, 2.399 ns        644 um, 2.384 ns
window sums                               998 um, 1.501 ns        417 um, 1.668 ns
decision and error broadcast              991 um, 6.380 ns        480 um, 6.782 ns
preload save                              1,145 um, 1.517 ns      1,145 um, 1.680 ns
sync flags with each symbol               1,227 um, 7.546 ns      717 um, 7.627 ns
``scan_en``                               133,930 um              140,643 um
``u_feedback.step``                       3,854 um                5,835 um
``u_sample_port.pair_first``              6,854 um                5,648 um
========================================  ======================  ======================

The coefficient operand of the feedforward filter and the multiplexer in
front of it are listed for the first time in run 021. From release 2.1 that
multiplexer also takes ``load_window``, which holds back the update inside
the load window, and ``scan_en`` also drives the gate that ends each scan
chain beside its scan output pad.

6 Known risks
=============

Three long buses were named as risks in the plan. Their figures on the
layout of run 021 are these.

* Delay-line reads into the windows: the read station carries each word to
  the four windows' history registers over 885 um at most, with one
  station and 5.42 ns of slack, so it is far from binding.
* The 64-bit preload bus to the coefficient registers: the reload station
  (``image_station``) runs up to 1,893 um (mean 1,400 um) through 63
  repeaters with 2.27 ns of slack, and the read registers feed the
  feedforward filter's coefficient multiplexer directly, 1,456 um at most,
  with 4.16 ns. The output of that multiplexer (653 um) has 1.70 ns. The
  save bus back to the images keeps 1.68 ns.
* The lane sums bound for the slicer: the feedforward lane sums stay under
  600 um, as do the window sums (``sum_station``, 96 bits, 417 um at most)
  with 1.67 ns of slack. The feedforward sum (``ff_sum``, 644 um) has
  2.38 ns. The lowest slack of a listed bus, 1.463 ns, is on the lane
  entries of window 1.

7 Notes
=======

The plan covers setup at the slow corner in the functional mode only. Hold,
the fast corner and the shift mode are checked by sign-off and not here, and
the nets inside ``training`` are not part of the top's database.
