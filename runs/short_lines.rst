=======================
Short lines at 100 Gb/s
=======================

The figures in *GVRX interface*, Configuration frames, were first measured with the testbench built at its own time
precision of 1 ps. That rounds the half periods, so ``core_clk`` ran at 888 ps and ``rx_clk`` at 2,482 ps, and
``core_clk`` was 0.1% (about 1,000 ppm) fast against ``rx_clk``. At the nominal ratio some widths cut far below those
figures: a check of Mono8 width 113 at its figure then (6,848 bytes, and below) missed in 8 of 100 random runs, and in
0 of 200 at 1 ps, and width 114, then listed as taking 9,000 bytes whole, dropped the trailer behind a 9,000-byte
packet in 8 of 640 trials. The figures were therefore measured again at the nominal clocks and checked at the lengths
now stated.

``scripts/short_lines.py`` was run on the RTL of release 2.1 (last changed in 7dbd8b0) with the unchanged testbench
under Verilator. Its ``--precision 1fs``, now the default, builds the bench with ``--timescale-override /1fs``; the
clocks then run at 888.890 ps and 2,482.440 ps: the bench's two clock statements, copied into a small module and built
so, gave 112,500 and 40,283 rising edges in 100 us. ``--check-doc`` reads the list and the table from the interface
document and runs random conditions at each width's stated length. ``--offset-ppm`` sets ``core_clk`` off its nominal
frequency through the bench's ``+period_ns``.

.. code-block:: text

   # first run: every width, 64 trials (three parts side by side, split by format and width)
   scripts/short_lines.py
   # phase sweep: the widths that cut, 888 phases at the 50-byte header, every beat valid
   scripts/short_lines.py --mono8 <cutting widths> 114 --mono10p <cutting widths> ... --header 50 --idle-max 0
       --every-phase --trials 888
   # width 114 alone, 640 trials
   scripts/short_lines.py --mono8 114 --mono10p --mono12p --mono10packed --mono12packed --trials 640
   # spread of the lowest edge
   scripts/short_lines.py --mono8 17 24 52 81 113 114 115 --mono10p 18 33 --mono12p 20 --mono10packed
       --mono12packed --trials 384 --every-edge --checks 0
   # check of the stated lengths
   scripts/short_lines.py --check-doc doc/interface.rst --trials 400 --mono8 16..192 --mono10p 16..128
       --mono12p 16..96 --mono10packed 16..96 --mono12packed 16..96
   scripts/short_lines.py --check-doc doc/interface.rst --trials 100 <the sampled widths above those ranges>
   scripts/short_lines.py --check-doc doc/interface.rst --trials 100 --offset-ppm -200 <61 widths>
   scripts/short_lines.py --check-doc doc/interface.rst --trials 100 --offset-ppm 200 <61 widths>
   scripts/short_lines.py --check-doc doc/interface.rst --trials 400 --offset-ppm -200 <17 widths>

Conditions
==========

Every run sends one stream alone with ``dma_axis_tready`` high: the map and stream settings, then the leader, one
payload packet of the length under test and the trailer, back to back. A trial draws three conditions.

* Clock phase. The testbench starts both clocks at time 0 and has no phase setting, so the script sets the phase by
  the number of idle ``rx_clk`` cycles ahead of the leader, 0 to 887. At 1 fs the phases between the clocks repeat
  only after 88,889 ``rx_clk`` cycles, and these 888 counts place the leader at phases no more than 1.9 ps apart.
* Header length. VLAN tag or none, 0 to 10 IPv4 option words, standard or extended GVSP header, which gives 50 to 106
  bytes in steps of 4. The length is drawn evenly over its 15 values, because the short headers cut first.
* Idle beats. Half the trials have every beat valid. In the others one idle cycle is put ahead of each beat with a
  probability drawn from 0 to 3%.

In the first run each width gets 64 trials. Every trial starts at 9,000 bytes and, if that fails, searches its own
edge by bisection in steps of 8 bytes below the lowest edge found so far. The lowest edge is then run again under all
64 trials' conditions and lowered by 8 bytes until all of them take it whole. Then 64 lengths of any byte count, three
quarters of them within 1 KB below the edge, are tried under new conditions; a failure lowers the edge below it and
starts a new round. A run is whole only if the bench passes, so the packet and its trailer are both taken and the
frame ends. The phase sweep covers 888 phases at the plain 50-byte header with every beat valid. The spread run
searches every trial's own edge. A check runs a quarter of its trials at a length drawn from up to 1 KB below the
stated one and the rest at the stated length, each under new random conditions.

Results
=======

.. code-block:: text

   # the first run's three parts: the settings line of the first and the format summaries of all three
   short_lines: 41 widths, 64 trials each, bisection in steps of 8 bytes up to 9000, 64 checks a round, core_clk 888.890 ps (+0 ppm) and rx_clk 2482.44 ps, random phase of 888, header 50 to 106 bytes, half the trials up to 3% idle beats, 4 jobs
   short_lines: mono8: 41 widths, 26 cut at 9,000 bytes or less, widest that cuts 56, narrowest taken whole 16
   short_lines: mono8: 196 widths, 7 cut at 9,000 bytes or less, widest that cuts 115, narrowest taken whole 57
   short_lines: mono10p: 174 widths, 9 cut at 9,000 bytes or less, widest that cuts 35, narrowest taken whole 16
   short_lines: mono12p: 144 widths, 4 cut at 9,000 bytes or less, widest that cuts 20, narrowest taken whole 16
   short_lines: mono10packed: 144 widths, 4 cut at 9,000 bytes or less, widest that cuts 20, narrowest taken whole 16
   short_lines: mono12packed: 144 widths, 4 cut at 9,000 bytes or less, widest that cuts 20, narrowest taken whole 16

The first run took 115,972 runs in three parts (4, 23 and 26 minutes on 4 jobs each) and settled every width. It found
the same 54 widths cutting as the run at 1 ps. Mono8 114, which it took whole, cut in the later runs.

The table gives each width that cuts: the lowest edge of the first run, of the phase sweep, of the spread run and of
the 640-trial run (``-`` where not run), the lowest of them, the figure (the lowest less 192 bytes, rounded down to
64) and the figure that the interface gave the width before, which for Mono8 114 was also in the list of widths taken
whole. The interface table groups neighbouring widths and gives each group the lowest of its figures.

.. code-block:: text

   format        width  first phases  edges trials lowest figure before
   Mono8            17   1792   1768   1792      -   1768   1536   1600
   Mono8            18   1920   1920      -      -   1920   1728   1728
   Mono8            19   2048   2080      -      -   2048   1856   1856
   Mono8            20   2144   2144      -      -   2144   1920   1920
   Mono8            21   2336   2304      -      -   2304   2112   2112
   Mono8            22   2848   2816      -      -   2816   2624   2112
   Mono8            23   2976   2976      -      -   2976   2752   2752
   Mono8            24   3552   3520   3552      -   3520   3328   2752
   Mono8            25   4192   4288      -      -   4192   3968   4032
   Mono8            26   4608   4608      -      -   4608   4416   4032
   Mono8            33   2912   2912      -      -   2912   2688   2688
   Mono8            34   3072   3040      -      -   3040   2816   2688
   Mono8            35   3584   3552      -      -   3552   3328   3392
   Mono8            36   3872   3936      -      -   3872   3648   3392
   Mono8            37   4064   4064      -      -   4064   3840   3840
   Mono8            38   4896   4928      -      -   4896   4672   3840
   Mono8            39   5088   5088      -      -   5088   4864   3840
   Mono8            40   6592   6528      -      -   6528   6336   6400
   Mono8            41   8544   8544      -      -   8544   8320   6400
   Mono8            49   3456   3424      -      -   3424   3200   3200
   Mono8            50   3712   3744      -      -   3712   3520   3200
   Mono8            51   4448   4448      -      -   4448   4224   3200
   Mono8            52   3968   3936   3936      -   3936   3712   3200
   Mono8            53   5248   5248      -      -   5248   5056   4992
   Mono8            54   5920   5888      -      -   5888   5696   4992
   Mono8            56   7552   7552      -      -   7552   7360   7360
   Mono8            65   4864   4864      -      -   4864   4672   4608
   Mono8            66   5664   5664      -      -   5664   5440   4608
   Mono8            67   7040   7040      -      -   7040   6848   6848
   Mono8            81   7904   7904   7904      -   7904   7680   7808
   Mono8            82   8576   8576      -      -   8576   8384   7808
   Mono8           113   6432   6368   6400      -   6368   6144   6848
   Mono8           114  whole   8992   8992   8992   8992   8768   6848
   Mono8           115   8896   8872   8896      -   8872   8640   6848
   Mono10p          17   2336   2304      -      -   2304   2112   2112
   Mono10p          18   2624   2656   2656      -   2624   2432   2432
   Mono10p          19   3040   3008      -      -   3008   2816   2816
   Mono10p          20   3424   3424      -      -   3424   3200   3200
   Mono10p          21   4512   4480      -      -   4480   4288   4288
   Mono10p          22   6720   6720      -      -   6720   6528   4288
   Mono10p          33   4640   4640   4640      -   4640   4416   4416
   Mono10p          34   5280   5248      -      -   5248   5056   4416
   Mono10p          35   5920   5920      -      -   5920   5696   5760
   Mono12p          17   3296   3296      -      -   3296   3072   3072
   Mono12p          18   4352   4352      -      -   4352   4160   4096
   Mono12p          19   5312   5312      -      -   5312   5120   5248
   Mono12p          20   8416   8416   8384      -   8384   8192   8384
   Mono10Packed     17   3328   3296      -      -   3296   3072   3072
   Mono10Packed     18   4352   4352      -      -   4352   4160   4096
   Mono10Packed     19   5312   5312      -      -   5312   5120   5248
   Mono10Packed     20   8416   8416      -      -   8416   8192   8384
   Mono12Packed     17   3328   3296      -      -   3296   3072   3072
   Mono12Packed     18   4352   4352      -      -   4352   4160   4096
   Mono12Packed     19   5360   5312      -      -   5312   5120   5248
   Mono12Packed     20   8416   8416      -      -   8416   8192   8384

Margin
======

The edges come in levels one FIFO entry (32 bytes) or more apart, and a low level can be rare. In the spread run Mono8
width 113 had its edge at 6,400 bytes in 23 of 384 trials, at 7,040 in 30 and higher in the rest, so the lowest edge
of a group of 64 trials lay up to 672 bytes above the lowest of all 384. Width 114 cut at 9,000 bytes in 3 of 384
spread trials, 8 of 640 random trials and 84 of the 888 phases at the 50-byte header, and the first run's 64 trials
met none of them.

For the other widths, the lowest edge of all the runs lay up to 64 bytes below the first run's (Mono8 40 and 113). The
figures keep the margin of 192 bytes, three times that, and each stated length was then checked in 400 random
conditions per width. A condition that cuts in 1% of runs passes 400 of them with a chance of 1.8%; rarer conditions
rest on the margin.

Checks of the stated lengths
============================

The check was first run on the interface as it stood (release 2.1), at 1 fs, and failed twice: on the double entry,
and on width 113.

.. code-block:: text

   short_lines: FAIL mono8 width 114: the document gives [6848, 9000]
   short_lines: mono8 width 113 at 6848: 8 misses in 100 runs, 11 s (1 of 2, 11 s)
   short_lines: mono8 width 115 at 6848: 0 misses in 100 runs, 11 s (2 of 2, 11 s)
   short_lines: FAIL 1 of 2 widths missed their stated length

Seven of the eight misses were at 6,848 bytes and one at 6,748; all were cuts. The same check of width 113 at 1 ps
passed 200 runs. On the interface as it is now:

.. code-block:: text

   short_lines: checking 177 widths against doc/interface.rst, 400 trials each, core_clk 888.890 ps (+0 ppm) and rx_clk 2482.44 ps, random phase of 888, header 50 to 106 bytes, half the trials up to 3% idle beats, 4 jobs
   short_lines: PASS 177 widths took their stated lengths whole in every run
   short_lines: checking 194 widths against doc/interface.rst, 400 trials each, core_clk 888.890 ps (+0 ppm) and rx_clk 2482.44 ps, ...
   short_lines: PASS 194 widths took their stated lengths whole in every run
   short_lines: checking 162 widths against doc/interface.rst, 400 trials each, core_clk 888.890 ps (+0 ppm) and rx_clk 2482.44 ps, ...
   short_lines: PASS 162 widths took their stated lengths whole in every run
   short_lines: checking 310 widths against doc/interface.rst, 100 trials each, ...
   short_lines: PASS 310 widths took their stated lengths whole in every run
   short_lines: checking 61 widths against doc/interface.rst, 100 trials each, core_clk 889.068 ps (-200 ppm) and rx_clk 2482.44 ps, ...
   short_lines: PASS 61 widths took their stated lengths whole in every run
   short_lines: checking 61 widths against doc/interface.rst, 100 trials each, core_clk 888.712 ps (+200 ppm) and rx_clk 2482.44 ps, ...
   short_lines: PASS 61 widths took their stated lengths whole in every run
   short_lines: checking 17 widths against doc/interface.rst, 400 trials each, core_clk 889.068 ps (-200 ppm) and rx_clk 2482.44 ps, ...
   short_lines: PASS 17 widths took their stated lengths whole in every run

The first three are every width of the measured ranges (533 widths, 213,200 runs). The fourth is the sampled widths
above them. The 61 widths at 200 ppm are every width that cuts, with Mono8 55 and 116, Mono10p 36 and width 21 in the
12-bit formats. The 17 widths at -200 ppm and 400 trials are mostly those with the longest figures, over which a
change of rate acts for the most cycles, and a few widths listed as whole beside them: Mono8 40, 41, 56, 67, 81, 82
and 113 to 116, Mono10p 22, 35 and 36, Mono12p 20 and 21, Mono10Packed 20 and Mono12Packed 20.

Widths not measured one by one
==============================

Every width was measured from 16 to 192 in Mono8, to 128 in Mono10p and to 96 in the 12-bit formats. Above that only
the slowest width of each beat count (16k + 1) up to 1,025 was measured, with 1,024, 2,049, 4,097 and 65,535 (and
2,048, 4,096 and 8,193 in Mono8), and all of them took 9,000 bytes whole. A line of w pixels carries w / ceil(w / 16)
pixels a beat, so to keep up with the MAC the port must give the arrival rate (11.45 pixels a cycle in Mono8, 9.16 in
Mono10p, 7.63 in the 12-bit formats) divided by that figure in beats a cycle. Every cut needed at least 0.797 beats a
cycle in Mono8 (width 115), 0.785 in Mono10p (35) and 0.763 in the 12-bit formats (20). Above the measured ranges no
width needs more than 0.771 in Mono8 (193), 0.639 in Mono10p (129) and 0.551 in the 12-bit formats (97), and in Mono8
every measured width from 116 to 192, which need up to 0.799, took 9,000 bytes whole in 400 checked runs each. The
widths above the measured ranges are therefore stated as whole without a measurement of each.

Not covered
===========

* The clock ratio was tried only at the nominal ratio and with ``core_clk`` 200 ppm slow or fast, in the checks
  above, where only the stated lengths were checked and no edge was searched. At 1,000 ppm fast (the old 1 ps
  rounding) Mono8 width 113's lowest edge was 7,072 bytes against 6,368 now, so some edges move far with the ratio.
  Offsets beyond 200 ppm were not run.
* Idle runs longer than one cycle, bytes after the UDP datagram, ``dma_axis_tready`` low, other streams, and placed
  or resent packets were not sent.
* Only the phase sweep covers the phases on a grid, and only at the 50-byte header with every beat valid. Other
  conditions were drawn at random, so the figures rest on the margin and the checks above.
* A failure is classed as a trailer when the frame end is not reached and no request is made. No second trailer was
  sent to confirm it, and either kind counts as a failure.
* The runs are on the RTL only.
