.. ---------------------------------------------------------------
.. eco.rst
.. Output format ECO on release 1.2
.. ---------------------------------------------------------------

=====================================
Runs 12 and 13: Output Format ECO
=====================================

Release 1.3 is release 1.2 (run 11, ``runs/release3.rst``) with the output
format register of the Specification, section 4.7, added by a functional ECO
on the routed partition. Release 1.2's RTL, scripts and databases are
unchanged, and ``make signoff`` builds and signs them off as before. The
change to the RTL, model, testbench and cases is ``eco/output_format.patch``,
which make applies to a copy in ``build/eco/src``.

1 The ECO stage
===============

``flow/eco.tcl`` works on the partition's routed ``9_final.odb`` of release
1.2, in ``build/flow-eco``:

1. The patched RTL is synthesised by the release's own synthesis script.
2. ``flow/eco_patch.py`` simulates the released final netlist and the patched
   netlist between registers, ports and macros on 8,192 random patterns that
   are the same for every source of one name. A net's signature is its value
   and the set of sources that its cone reaches. Registers are compared by
   name through the signature of their D input. Each changed or new
   register's fan-in cone is copied from the patched netlist down to nets
   whose signature the routed design already has. Synthesis buffers are left
   out, and a net whose copies lack room under the fanout limit of 8 is
   built anew from its driver.
3. The new cells are placed at the mean of what they connect, in free sites,
   with every start cell locked. A new register takes the nearest clock leaf
   with room, and a reset copy with room or a new reset buffer. Logic never
   reads a port's own net. The cones that the change leaves unread are
   removed.
4. The edited netlist is compared with the patched synthesis by the same
   signatures, register by register and port by port, and the stage stops
   on any difference (``check-eco-verify-case`` shows it failing on one gate
   of another function).
5. Only the new cells and nets are repaired, the wires of every net whose
   pins changed are removed, and the router takes those nets from the
   incremental global route. Antennas are checked, fill is placed again and
   the release's final, GDS and abstract stages follow.

The register comparison found the changes given in the following table.

=========================================  ========  ==========================================
Registers                                  Count     Why
=========================================  ========  ==========================================
``dac_data[31:0]``                         32        format applied in the DAC register
``u_ring_node.u_port.read_shift[1:0]``     2         readback of 0x03 (review item E2)
``u_format_hold.g_sync[1:0].u_sync.*``     6         the format register (named after the
                                                     synchroniser's input) and both stages
``u_format_hold.format_settled[1:0]``      2         the settled pair (review item E1)
``format_held[1:0]``                       2         the held pair
=========================================  ========  ==========================================

The top's netlist and layout are release 1.2's. Its ECO database is a copy of
the release's routed database, timed with the ECO partition's views and
streamed with its GDS.

.. image:: ../doc/images/duc_antenna_eco.png
   :alt: The partition with the ECO's added cells marked in red, in two
         groups by the ring node on the west side and by the output stage

2 What failed on the way
========================

Run 12 developed the stage on release 1.2's databases of run 11 (commit
``646b258``'s build) at 8 threads. What failed and its fix are given in the
following table.

==========================================  ================================================
Failure                                     Fix
==========================================  ================================================
The first patched RTL applied the format    The DAC register's input was rewritten as the
after ``dac_valid``'s gating, so the cone   release's gated word, swapped and inverted.
of each DAC bit went back to the halfband   The cones then end at the release's gated word,
registers: 170 logic cells, 104 removed.    122 logic cells and 16 removed.
New registers were named with plain         They are named with escaped brackets, as the
brackets, so the SPEF of the final stage    netlist reader stores them.
did not match ten of them.
``repair_design`` could not split a reset   New registers take a reset copy with room, or a
net at its limit of 8 (RSZ-3006), since     new reset buffer fed from a copy with room.
its old loads were held.
Sign-off ``electrical``: 7 pins over the    Copies are chosen with room, counted on the live
fanout limit on copies that the new cells   nets (an earlier count took each new load twice),
loaded.                                     and a net short of room is built anew.
Sign-off ``electrical``: the port net       A port's own net is never taken.
``ring_in_data[1]`` read by new logic.
The top's sign-off found no synthesis of    The top's ECO configuration takes the release's
the top in the ECO build.                   top netlist, which the ECO leaves unchanged.
Sign-off ``frozen`` at the top: "frozen.    No fix in the design: the top's database is the
start is the final layout itself".          release's byte for byte. ``check-eco-top``
                                            stands in, and the item is pending with a
                                            ``tool:`` reason.
Partition mutants 23 of 30: format bit 0's  The Specification now fixes the load edge after a
first synchroniser stage never reset was    write while the gate is closed and across a dsp
hidden by the bench's window.               reset, and the bench checks it: 24 of 30.
Top mutants 25 of 30: antenna 0's held      ``format_all`` lands writes 6 to 20 cycles after
pair loading while carrier 0 runs before    a carrier starts alone, on every antenna and
``dac_valid`` rises was never reached.      carrier.
==========================================  ================================================

3 Release run 13
================

Run 13 is the release run of release 1.3: ``make signoff THREADS=8`` on a
clean clone of ``325359b`` with an empty ``HOME``, run once to its end
(17:42 to 19:39, 117 minutes). It rebuilt release 1.2 from its sources, then ran release
1.2's sign-off and the ECO in two lanes. The ECO stage itself took 6 minutes
beside the other lane. Its figures are those of the development run after the
last fix, exactly: 34 registers changed, 10 added, 122 logic cells and 151 new
nets in the patch, 147 cells added (10 registers, 122 logic cells, 13 repair
buffers, 2 hold buffers), 16 removed, none moved or resized.

The levels before and after the ECO are given in the following table, both
from ``signoff`` in run 13.

==============================  ==============  ==============  ==============  ==============
Figure                          Partition 1.2   Partition ECO   Top 1.2         Top ECO
==============================  ==============  ==============  ==============  ==============
Setup WNS (slow)                +1.478 ns       +1.328 ns       +0.339 ns       +0.339 ns
Hold WNS (every corner)         +0.137 ns       +0.127 ns       +0.098 ns       +0.098 ns
Placed cells                    33,724          33,855          12,513          12,513
Logic cells                     28,927          28,779          6,999           6,999
Cell area                       539,113 um2     540,599 um2     244,287 um2     244,287 um2
Power, workload                 53.9 mW         54.1 mW         241.4 mW        242.1 mW
Static IR drop                  0.14%           0.14%           0.26%           0.26%
Clock-pin slew (typical)        27.3 ps         36.1 ps         33.8 ps         33.8 ps
Mutants (all, control)          24/30, 18/20    24/30, 18/20    26/30, 16/20    26/30, 17/20
Verdict                         OPEN            OPEN            OPEN            OPEN
``--release``                   FAIL            FAIL            FAIL            FAIL
==============================  ==============  ==============  ==============  ==============

The partition's worst setup path after the ECO is a reset recovery from
``rst_dsp_n``, 0.150 ns worse than release 1.2's worst path, because the new
registers' reset buffer loads a reset copy of the release. Its worst data path
keeps release 1.2's +1.478 ns, and the DAC output path has +2.476 ns. The
new synchroniser flops carry the worst clock-pin slew of the partition's tree
(0.056 ns at slow), within the 0.2 ns limit.

Every check of the ECO partition passes but its mutant draw: equivalence of
the ECO netlist with the patched synthesis (3,153 registers and 42 outputs
proved), crossings with the format register's synchronisers listed, frozen
(pins, outline and placement, with the 16 removed cells listed), the bench
and gate simulation of all twelve runs, DRC, LVS, antennas, IR drop and the
goals. The top passes all but ``frozen``, its two goals that come from it, and
``levels``. The kit's stricter antenna deck (``make antenna-strict`` on the
ECO build, 18 minutes) found no marker in either GDS. ``check-eco-top``,
``check-eco-master``, ``check-eco-verify-case``, ``check-format-proof``, the
views and their read-back, the clock-tree report
(``runs/clock_tree_report_eco.txt``) and flat timing with the scan flush on
the ECO layouts each passed, and each case failed as it must.

``make signoff`` ran both lanes to their ends. The parts that failed were the
four ``--release`` runs alone (``build/signoff-runs/release.failed`` and
``eco.failed``). The target's last step then stopped with ``/bin/sh: 2: Bad
substitution``, a bash expansion in the recipe that prints the list, so the run
ended with make's error and without the list. The step is now ``make
signoff-summary``, which printed the list from run 13's folder and failed as
it must; it also fails on a lane that left no list.

4 Not checked
=============

* The clock-gate check of release 1.2 was not run on the ECO's netlists, since
  the ECO leaves the gates and their enables unchanged.
* The ECO's ten new registers are on no scan chain, so scan reaches 3,141 of
  the partition's 3,151 registers.
* The integration figures were not regenerated, since the top's layout is
  release 1.2's.
