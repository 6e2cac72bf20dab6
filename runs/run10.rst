.. ---------------------------------------------------------------
.. run10.rst
.. Closure of the slower clocks' tree pins
.. ---------------------------------------------------------------

=============================================
Run 10: Closure of the Slower Clocks' Trees
=============================================

Release 1.1 (run 9, ``runs/release2.rst``) met every clock-report target but
one: five buffer inputs of the slower clocks were over the SDC's clock-path
limit of 0.2 ns at the slow corner. Runs 10a and 10b rebuilt the top from its
placed database of run 8d (the same flow and design files as run 9) through
the tree, global routing, detailed routing and extraction, in a build folder
of their own, at 8 threads. The partition was not rebuilt.

1 Causes on the run 9 database
==============================

The offending nets were read from the run 9 database with their routed
wires and the slow extraction. They are given in the following table.

=================================  ===========  ==========================================
Net (driver to load)               Slew (slow)  Route
=================================  ===========  ==========================================
``clknet_4_10__leaf_clk_fh_regs``  0.205 ns     from (1231, 1639) um in the band to a leaf
                                                buffer at (1267, 1272) um under the lower
                                                row of frame buffers, through the 40 um gap
                                                between frame buffers 1 and 3; 190 um of it
                                                on Metal1
``clknet_1_1_3_clk_ring``          0.222 ns     1.33 mm from the channel between partitions
                                                1 and 2 at y = 455 um to ``wire3046`` in
                                                the strip at (2596, 1249) um; 797 um on
                                                Metal2 and 381 um on Metal1
``net3040`` (``clk_ring``)         0.218 ns     1.38 mm from (950, 1385) um to the tree's
                                                root at (2056, 1121) um
=================================  ===========  ==========================================

``clk_fh`` has 357 sinks in the band between the frame-buffer rows, 4
frame-buffer clock pins at its edges and 68 registers under the lower row. One
tree over all of them joined a band driver to a leaf under the row. The tree
builder placed ``clk_ring``'s root in the channel between partitions 1 and 2,
half way between its 264 registers below the frame buffers and the clock pins
of partitions 2 and 3, and ran single nets of 1.3 to 1.4 mm between its
levels. The wires were not buffered, since the leaf slew rounds split the
slower clocks' trees only on their pin chains and for fanout (run 8d).

2 Fix
=====

``flow/cts_caracara_duc.tcl`` now does three more things.

* ``clk_fh``'s band sinks hang on taps of a ``clk_fh`` trunk that runs from
  beside its pin along the middle of the band, as the ``clk_dsp`` band trunks
  do, and its sinks under the lower row get a chain of their own from the
  pin. Each tap and the chain get a leaf tree, and all are balanced with
  delay cells to the latest of them.
* After the tree is built, every net of the ``clk_fh`` and ``clk_ring`` trees
  with loads more than 400 um from its driver (``CTS_CHAIN_REACH``) gets a
  chain of ``sg13g2_buf_16`` buffers, one every 200 um (``CTS_CHAIN_PITCH``),
  along a path over a 20 um grid of cells that lie in a row and clear of the
  macros, partitions and blockages.
* ``clk_ring``'s register branch is balanced with delay cells to the mean
  arrival of the partitions' ring registers: the mean arrival at their
  ``clk_ring`` pins plus the partition's own ring tree from its view.

Six chains were built in run 10b, given in the following table.

========================================  =======  ==========
Chain                                     Buffers  Length
========================================  =======  ==========
``clk_fh`` pin to the group under the     6        1,146 um
lower row
``clk_ring`` pin to the first split       8        1,549 um
first split to the root                   7        1,371 um
root branch to the strip above            7        1,348 um
partition 2
root branch to the strip above            7        1,334 um
partition 1
strip to the pins of partitions 2 and 3   4        612 um
strip to the pins of partitions 0 and 1   4        629 um
========================================  =======  ==========

3 Trials
========

Run 10a, first trial
    The first build of the chains stacked some of their buffers 12 um apart
    at a row's end. The path grid counted fixed cells as blocked, so no path
    led up the channel, whose only column of cells the ``clk_dsp`` trunk
    buffers cut. The placement of a claimed site skipped any row that did
    not hold the whole buffer at the point, which in the 26 um rows of a
    channel is most points. The grid now leaves out boxes smaller than a grid
    cell, and a buffer near a row's end takes the row's last sites. A buffer
    that finds no site is now reported (``FLW-0056``); none was in run 10b.
    Routed and extracted, run 10a met every clock-report target, but flat
    timing failed on one ``clk_ring`` hold endpoint, -0.161 ns at slow and
    -0.136 ns at fast, from ``ring_node_data[33]`` to ``scan_out[23]``. The
    tree builder had balanced the top's ring registers against the
    partitions' pins before the chains were added, and the top's registers
    came 0.6 ns before the partitions' registers at fast (1.308 against
    1.903 ns), which the flat check's mean clock arrival at the port follows.
    The branch balance above followed.

Run 10b
    Every clock-report target met at both levels, every corner and mode, and
    flat timing passed. The ``clk_ring`` register branch took 6 delay cells
    (mean 4.935 ns against a target of 4.913 ns at slow).

4 Figures
=========

The figures of run 9 and of run 10b are given in the following table. The
clock figures come from ``make clock-report``, timing from ``signoff run
--only timing,clocks`` on the top and ``make check-flat-timing``.

===========================================  ===============  ===============
Figure                                       Run 9            Run 10b
===========================================  ===============  ===============
``clk_fh`` worst tree pin, slow              0.205 ns         0.155 ns
``clk_ring`` worst tree pin, slow            0.222 ns         0.079 ns
``clk_fh`` worst tree pin, typical           0.174 ns         0.103 ns
``clk_ring`` worst tree pin, typical         0.186 ns         0.062 ns
Tree pins over the limit, slow               5                0
``clk_fh`` port register skew, slow          0.075 ns         0.333 ns
``clk_ring`` port register skew, slow        0.012 ns         0.015 ns
``clk_dsp`` skew over every flop, slow       0.604 ns         0.603 ns
``clk_dsp`` insertion, slow                  4.431 ns         4.462 ns
Top setup, slow                              +0.252 ns        +0.288 ns
Top hold                                     +0.139 ns        +0.121 ns
Flat ``clk_ring`` hold, fast                 +0.144 ns        +0.104 ns
Flat timing, worst hold                      +0.133 ns        +0.104 ns
===========================================  ===============  ===============

The ``clk_fh`` port registers now spread over five band taps and the chain,
so their skew rose from 0.075 to 0.333 ns, within the bar of 0.5 ns. The worst
``clk_fh`` tree pin is a split buffer that drives eight leaf buffers in the
band. ``clk_ring``'s insertion is now about 4.9 ns at slow, for which no limit
is set. Run 10b did not run DRC, LVS or the other sign-off checks; the
release run does.
