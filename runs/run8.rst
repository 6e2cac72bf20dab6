.. ---------------------------------------------------------------
.. run8.rst
.. Closure runs after release 1.0
.. ---------------------------------------------------------------

=========================================
Run 8: Closure of the Release 1.0 Misses
=========================================

Release 1.0 (run 7, ``runs/release.rst``) left the top with DRC, routing,
electrical and clock-slew misses, and the project's flat-timing check failed
on warnings. Each was traced to its cause on the run 7 databases, fixed in the
flow or the check, and judged first in a trial of the top (run 8a) and then in
the build of this checkout (run 8b), before the clean release run (run 9,
``runs/release2.rst``). Every run here used a fixed thread count; the top's
trial ran at 7 threads and all other runs at 8, so only runs at 8 threads
repeat the release run's results.

1 Causes found on the run 7 databases
=====================================

Clock-pin slew (47 pins over 150 ps at typical)
    The top's registers in the band between the two rows of frame buffers,
    the readers' data registers and some ungated crossing registers, about
    310 in all, hung on taps of trunks that run along the strip above the
    partitions, on the far side of the lower row of frame buffers. Their leaf
    nets crossed that row around its east end. The net from
    ``clk_dsp_ungated0_tap_2`` (x = 1394 um, y = 1266 um) to its first leaf
    buffer (1397, 1637), 370 um apart, was routed on Metal4 and Metal5 by way
    of x = 1786 um, about 1,100 um long, with 232 fF and 863 ohm in the slow
    extraction, and its sinks read 0.296 ns of slew at slow. The placement
    estimate routes through the macro and read such nets at about 0.07 ns,
    so the leaf repair, which acts on the estimate, left them. The ports of
    the slower clocks did the same: ``clk_ring`` from its pin on the west edge
    drove one buffer 1.5 mm away (0.348 ns at its input), and ``clk_fh``'s
    first buffer drove the next 0.84 mm away along the lower row's edge
    (0.260 ns).

NW.b1 (116 markers)
    The global-route stage removed every placement blockage before the fill,
    so that fill covers the port-buffer band; the frame buffers' keep-outs
    went with it and fill cells stood against the macros' N-wells at
    x = 1062.88 um.

Routing shorts (4 markers)
    The band row's upper followpin reaches 7.78 um; the partitions' abstract
    draws its Metal1 obstruction 0.36 um below the partition edge, which
    stood at 7.98 um.

Load slew at frame buffer 1's read enable (0.613 ns against 0.595 ns)
    A ``nor2_2`` 160 um from the macro's pins, repaired at global route with a
    slew margin of 20% that the extraction exceeded by 29%.

Flat-timing warnings (911 a session)
    The check's own loop over the parasitic annotation report passed the
    null net of an unconnected output pin to ``get_pins``: 895 "object
    'NULL' not found" warnings a session. The other 16 were OpenSTA's
    "No common period was found between clocks" for ``clk_dsp`` and
    ``clk_fh`` against ``clk_ring``, whose crossings the SDC bounds with
    ``set_max_delay``.

2 Fixes
=======

- Band trunks (``flow/cts_caracara_duc.tcl``): every ``clk_dsp`` branch with
  sinks between the frame-buffer rows gets a trunk of its own from beside its
  gate, up past the east end of the rows and west along the middle of the
  band (y = 1735.3 um), buffers every 250 um, with taps there; sinks are
  assigned to the nearest tap of their own clock as before. A macro's sink
  point is its clock pin, not its centre.
- The slower clocks' loads beyond 200 um from their driver (``CTS_FAR_REACH``)
  get a buffer halfway whatever the estimate, their pins included;
  ``clk_dsp`` keeps the estimate, since a forced split of its read clocks
  made them late (run 6, section 4).
- A last fanout-only round of the leaf repair keeps every clock driver
  within the kit's fanout limit of 8.
- Fill keeps the blockages that enclose a macro (``flow/global_route.tcl``).
- The partitions stand 0.84 um above the band row (two routing tracks).
- Slew margin of the top's repair at global route 35% (was 20%).
- Nets that antenna repair takes over 8 loads are repaired once more
  (``flow/global_route.tcl``), and a partition input pin whose net already
  has 8 loads gets its own buffer before its diode
  (``flow/global_route_caracara_duc.tcl``).
- ``scripts/flat_timing.tcl`` tests for the null net; the check allows the
  one OpenSTA warning named above, for those two clock pairs only.
- The slower clocks' trees are split for slew only on the chain from their
  pins and at the partitions' ``clk_ring`` pins (run 8c, section 3).

The flat-timing check's new allowance was seen to fail on a bad input: with
an extra SDC line that names a port that does not exist, the session printed
"Warning 366: ... port 'no_such_port' not found." and the check's filter
failed the run, while the allowed "No common period" warnings alone let it
pass.

3 Runs
======

Run 8a, trial of the top (7 threads, on the partition views of run 7)
    Band trunks with every far load of ``clk_fh`` and ``clk_ring`` split.
    Routed and extracted: register clock pins at most 0.087 ns at slow
    (0 over 0.18 ns, against 50 in run 7), setup +0.246 ns, hold
    +0.092 ns at fast, no overflow. Three nets over 8 loads in OpenROAD's
    check, two of them made so by antenna diodes, and one clock driver at
    9 loads, which the fanout-only round now prevents.

Run 8b, an uncommitted tree before ``690880e`` (8 threads, on the partition
rebuilt with the new fill rule): every far load of ``clk_fh`` and
``clk_ring`` split, and a repair of nets that antenna diodes took over 8
loads at global route, withdrawn after this run
    ``signoff``: DRC, routing, LVS, antenna and electrical pass; the three
    pending rows of run 7 for them read "nothing fails: remove the row".
    Setup +0.247 ns, hold +0.088 ns. Clocks failed on ``clk_fh`` port-register
    skew, 1.279 ns at slow (limit 0.5), at
    ``u_truncated_crossing.bit_sync[3].u_sync.async_in``, and flat timing
    failed ``clk_ring`` hold by 0.145 ns at ``scan_out[23]``, whose reference
    register sat in partition 2 behind about 30 split buffers. Sign-off does
    not count antenna diodes as fanout ("antenna diodes count as
    capacitance, and not as fanout"), so OpenROAD's three diode-made fanout
    overs of run 8a are no miss. The partition, rebuilt with the fill rule,
    read SIGNOFF OPEN on its mutants alone (29 checks passed).

Run 8c, the top at ``690880e``: splits on the slower clocks' pin chains and
partition pins, and the estimate's splits below them (7 threads)
    Clock pins at most 0.126 ns at slow; setup +0.275 ns, hold +0.118 ns.
    ``signoff --only clocks,electrical,slack``: clk_fh port-register skew
    still 0.986 ns at slow and 0.624 ns at typical, at the same register,
    now behind six estimate-driven splits of one leaf net. Fixed in
    ``50e130a``: below their pin chains the slower clocks' trees are split for
    fanout only.

Run 8d, the top at ``50e130a`` (7 threads)
    Setup +0.252 ns, hold +0.139 ns, clock pins at most 0.128 ns at slow.
    ``signoff --only clocks,electrical,slack`` passed (clk_fh registers
    1.569 to 1.784 ns at slow), and flat timing passed in both modes at slow
    and fast. The clock-tree report met every ``clk_dsp`` target and missed
    the clock-path slew at five buffer inputs of ``clk_fh`` and ``clk_ring``
    (0.205 and 0.222 ns at slow). Run 9, the release run at 8 threads, gave
    the same figures (``runs/release2.rst``).

4 The slower clocks' tree pins
==============================

Three attempts at the slower clocks' clock-path slew are recorded above.
Splitting every far load (8a, 8b) met it at every pin but put a ``clk_fh``
port register 1.28 ns after its group and ``clk_ring``'s partitions behind
about 30 buffers. Splitting on the estimate below the pin chains (8c) put six
buffers in front of one ``clk_fh`` cluster. Splitting only the pin chains
and the partitions' pins (8d, run 9) meets every register clock pin and
every port-skew bar, and leaves five buffer inputs over the SDC's 0.2 ns at
slow. One is on a ``clk_fh`` net from the band to the strip, round the lower
row of frame buffers. The other is on ``clk_ring``'s 1.3 mm branch from the
channel between partitions 1 and 2. A band trunk for ``clk_fh``, like that of
``clk_dsp``, and a buffered chain on that branch of ``clk_ring`` were not
built.
