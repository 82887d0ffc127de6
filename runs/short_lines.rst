=======================
Short lines at 100 Gb/s
=======================

The figures in *GVRX interface*, Configuration frames, had been measured at one clock phase with plain 50-byte
headers and every beat valid. At other phases, header lengths and idle beats, packets were cut below them, and widths
that were not measured cut too. ``scripts/short_lines.py`` now tries every length under many random conditions. It
was run on the RTL of release 2.1 (b77fd8e) with the unchanged testbench under Verilator, three times: over every
width, over every phase for the widths that cut, and for the spread of the lowest edge.

.. code-block:: text

   scripts/short_lines.py
   scripts/short_lines.py --mono8 17 18 19 20 21 22 23 24 25 26 33 34 35 36 37 38 39 40 41 49 50 51 52 53 54 56
       65 66 67 81 82 113 115 --mono10p 17 18 19 20 21 22 33 34 35 --mono12p 17 18 19 20
       --mono10packed 17 18 19 20 --mono12packed 17 18 19 20 --header 50 --idle-max 0 --every-phase --trials 444
   scripts/short_lines.py --mono8 17 24 52 81 115 --mono10p 18 33 --mono12p 20 --mono10packed --mono12packed
       --trials 384 --every-edge --checks 0

Conditions
==========

Every run sends one stream alone with ``dma_axis_tready`` high: the map and stream settings, then the leader, one
payload packet of the length under test and the trailer, back to back. A trial draws three conditions.

* Clock phase. The testbench starts both clocks at time 0 and has no phase setting, so the script sets the phase by
  the number of idle ``rx_clk`` cycles ahead of the leader, 0 to 443. The bench rounds the clocks to 1 ps (888 ps and
  2,482 ps), so these 444 counts reach each of the 444 phases between the clocks once, on a 2 ps grid.
* Header length. VLAN tag or none, 0 to 10 IPv4 option words, standard or extended GVSP header, which gives 50 to 106
  bytes in steps of 4. The length is drawn evenly over its 15 values, because the short headers cut first.
* Idle beats. Half the trials have every beat valid. In the others one idle cycle is put ahead of each beat with a
  probability drawn from 0 to 3%.

Each width gets 64 trials (the first run). Every trial starts at 9,000 bytes and, if that fails, searches its own
edge by bisection in steps of 8 bytes below the lowest edge found so far. The lowest edge is then run again under all
64 trials' conditions and lowered by 8 bytes until all of them take it whole. Then 64 lengths of any byte count, three
quarters of them within 1 KB below the edge, are tried under new conditions. A failure lowers the edge below it and
starts a new round of 64. A run is whole only if the bench passes, so the packet and its trailer are both taken and
the frame ends. The second run covers all 444 phases at the plain 50-byte header with every beat valid, for every
width that the first run found to cut. The third run searches every trial's own edge to show how far the lowest edge
of 64 trials can lie above the lowest of many.

Margin
======

The lowest edge of a few hundred trials is met by 1% to 5% of them, and the edges come in steps of one FIFO entry
(32 bytes) or more. In the third run the lowest edge of a group of 64 trials lay up to 96 bytes above the lowest of
all 384 (Mono8 width 24: 3,552 in five trials, 3,648 in the next 310). The first run then found 3,520 for that width,
32 bytes below all 384 trials, so rarer conditions exist. The phase sweep lowered the edges of 22 of the 54 cutting
widths, by 24 or 32 bytes and in one case by 96 (Mono12p width 17, from 3,392 to 3,296). The figures therefore take
192 bytes, twice the largest shortfall seen, off the lowest edge of the first two runs and round down to 64 bytes.
The clocks' rounding to 1 ps makes ``core_clk`` 0.1% fast against ``rx_clk``, which over the about 790 ``core_clk``
cycles of a 9,000-byte packet drains less than 8 bytes more, well inside the margin.

Results
=======

.. code-block:: text

   short_lines: 843 widths, 64 trials each, bisection in steps of 8 bytes up to 9000, 64 checks a round, rx_clk 2482.44 ps, random phase of 444, header 50 to 106 bytes, half the trials up to 3% idle beats, 4 jobs
   short_lines: measured in 2638 s, 115696 runs
   short_lines: mono8: 237 widths, 33 cut at 9,000 bytes or less, widest that cuts 115, narrowest taken whole 16
   short_lines: mono10p: 174 widths, 9 cut at 9,000 bytes or less, widest that cuts 35, narrowest taken whole 16
   short_lines: mono12p: 144 widths, 4 cut at 9,000 bytes or less, widest that cuts 20, narrowest taken whole 16
   short_lines: mono10packed: 144 widths, 4 cut at 9,000 bytes or less, widest that cuts 20, narrowest taken whole 16
   short_lines: mono12packed: 144 widths, 4 cut at 9,000 bytes or less, widest that cuts 20, narrowest taken whole 16
   short_lines: mono10p width 18 check at 2629 bytes: trailer (lead 56, header 54 bytes, idle 0.0%)
   short_lines: PASS 843 widths measured, every check settled

   format       width lowest over spread  safe cuts trailers checks beats/line pixels/cycle beats/cycle
   mono8           17   1792   64      -  1600   73        0      0       2.00         5.80        0.68
   mono8           24   3520   64      -  3328   73        1      0       2.00         8.78        0.73
   mono8           52   3936   64      -  3712   73        4      0       4.00         9.37        0.72
   mono8          115   8896   10      -  8704   12        0      0       8.00        10.32        0.72
   mono10p         18   2624   64      -  2432   72        1      1       2.00         6.21        0.69
   mono12p         20   8640   31      -  8448   34        1      0       2.00         6.86        0.69

.. code-block:: text

   short_lines: 54 widths, 444 trials each, bisection in steps of 8 bytes up to 9000, 64 checks a round, rx_clk 2482.44 ps, phases in order, header 50 bytes, half the trials up to 0% idle beats, 4 jobs
   short_lines: measured in 1758 s, 76179 runs
   short_lines: mono8 width 22 check at 2829 bytes: trailer (lead 376, header 50 bytes, idle 0.0%)
   short_lines: mono12p width 18 check at 4330 bytes: trailer (lead 46, header 50 bytes, idle 0.0%)
   short_lines: PASS 54 widths measured, every check settled

The options ``--header``, ``--every-phase`` and ``--idle-max`` were added after the first and third runs. With the
final script, Mono8 width 17 at the default settings gave the first run's edge (1,792) in the same 273 runs.

Every check that failed lay less than 8 bytes above the edge that the search had found, between its steps, and the
frame did not end there: one in the first run (Mono10p width 18 at 2,629 bytes) and 12 in the phase sweep. Within a
beat count the edge does not rise steadily with the width. Mono8 54 and 56 cut while 55 takes 9,000 bytes whole, and
113 and 115 cut while 114 does not.

The table gives, for some of the cutting widths, the lowest edge of each of the first two runs and the width's own
figure, against the figure that the documents gave before. The interface table groups neighbouring widths and gives
each group the lowest of its figures.

.. list-table::
   :header-rows: 1

   * - Format
     - Width
     - Figure before
     - Lowest edge, first run
     - Lowest edge, phase sweep
     - Figure now
   * - Mono8
     - 17
     - 1,792
     - 1,792
     - 1,792
     - 1,600
   * - Mono8
     - 18
     - 1,952
     - 1,952
     - 1,920
     - 1,728
   * - Mono8
     - 24
     - 3,616
     - 3,520
     - 3,520
     - 3,328
   * - Mono8
     - 34
     - 3,040
     - 3,072
     - 3,040
     - 2,816
   * - Mono8
     - 38
     - 5,088
     - 4,896
     - 4,928
     - 4,672
   * - Mono8
     - 40
     - 6,656
     - 6,624
     - 6,592
     - 6,400
   * - Mono8
     - 41
     - 8,704
     - 8,736
     - 8,704
     - 8,512
   * - Mono8
     - 51
     - not given
     - 4,480
     - 4,480
     - 4,288
   * - Mono8
     - 52
     - 4,672
     - 3,936
     - 3,936
     - 3,712
   * - Mono8
     - 81
     - 8,416
     - 8,032
     - 8,032
     - 7,808
   * - Mono8
     - 113
     - 7,712
     - 7,072
     - 7,072
     - 6,848
   * - Mono8
     - 115
     - not given
     - 8,896
     - 8,896
     - 8,704
   * - Mono10p
     - 22
     - not given
     - 6,720
     - 6,688
     - 6,464
   * - Mono10p
     - 35
     - not given
     - 5,952
     - 5,952
     - 5,760
   * - Mono12p
     - 17
     - not given
     - 3,392
     - 3,296
     - 3,072
   * - Mono12p
     - 20
     - 8,608
     - 8,640
     - 8,640
     - 8,448
   * - Mono10Packed
     - 20
     - not given
     - 8,640
     - 8,608
     - 8,384


Widths not measured one by one
==============================

Every width was measured from 16 to 192 in Mono8, to 128 in Mono10p and to 96 in the 12-bit formats. Above that only
the slowest width of each beat count (16k + 1) up to 1,025 was measured, with 1,024, 2,049, 4,097 and 65,535 (and
2,048, 4,096 and 8,193 in Mono8), and all of them took 9,000 bytes whole. A line of w pixels carries w / ceil(w / 16)
pixels a beat, so to keep up with the MAC the port must give the arrival rate (11.45 pixels a cycle in Mono8, 9.16 in
Mono10p, 7.63 in the 12-bit formats) divided by that figure in beats a cycle. Every cut needed at least 0.797 beats a
cycle in Mono8 (width 115), 0.785 in Mono10p (35) and 0.763 in the 12-bit formats (20). Above the measured ranges no
width needs more than 0.771 in Mono8 (193), 0.639 in Mono10p (129) and 0.551 in the 12-bit formats (97), and in Mono8
every measured width from 116 to 192, which need up to 0.799, took 9,000 bytes whole. The widths above the measured
ranges are therefore stated as whole without a measurement of each.

Not covered
===========

* The clock ratio was not varied. The bench resolves 1 ps, which is too coarse for the frequency offsets of the
  clocks' tolerances.
* Idle runs longer than one cycle, bytes after the UDP datagram, ``dma_axis_tready`` low, other streams, and placed
  or resent packets were not sent.
* Only the phase sweep covers every phase, and only at the 50-byte header with every beat valid. Other conditions
  were drawn at random, so the figures rest on the margin above.
* A failure is classed as a trailer when the frame end is not reached and no request is made. No second trailer was
  sent to confirm it, and either kind counts as a failure.
* The runs are on the RTL only.
