.. ---------------------------------------------------------------
.. rtl_registered_paths.rst
.. Registered paths between scheduler and partitions
.. ---------------------------------------------------------------

=================================================
Registered Paths between Scheduler and Partitions
=================================================

Sign-off of the routed top in run 5 (commit ``89eac17``) missed clk_dsp setup
at the slow corner on 10 endpoints. The worst path starts at the scheduler's
``period_index[0]``, which synthesis named after its alias at the reader's
``slot_class`` port and which placement pulled beside partition 0, and it ends
at ``period_index[7]`` at the clock root::

    Startpoint: feed[0].u_reader.slot_class[0]$_DFFE_PN0P_
    Endpoint: period_index[7]$_DFFE_PN0P_
     3  141.5614    0.8878    0.7679    5.0891 ^ gain2304/X (sg13g2_buf_1)
     1  134.3335    2.3944    1.9255   10.6226 v _09038_/Y (sg13g2_nand4_1)
    fail setup/func/slow_1p08V_125C: -1.0193 ns (at least 0), ... 10 of 3444 endpoints miss

1 Cause and change
==================

Each reader used the scheduler's signals in logic of its own cycle. The slot
class was loaded into the read address register through the start selection,
the carrier run state was formed as ``car_run & ~draining`` at the scheduler
and the slot valid bits decided the muted pairs. The scheduler's registers
therefore had logic loads beside every partition, and the placer pulled some
of them there, away from their own logic at the root.

Every control signal between a reader and the scheduler is now registered at
both ends. The reader takes start, abort, slot class, carrier run state and
slot valid bits into input registers on its antenna's gated clock and uses
only those copies. At the scheduler the carrier run state is a register
(``in_run``) of its own, and the drain state is derived from it. The slot
tables' outputs were already registers. The input stage delays the release
stream by one cycle, so ``car_run``, ``car_lead`` and ``nco_base`` take one
register stage in each antenna's feed, on the ungated ``clk_dsp`` with the dsp
reset. Each group has one stage for all four antennas and every bit, as the
Specification, section 3.5, states. A keep attribute stops synthesis from
merging the four ``nco_base`` copies into one register. The model's edge
constants move by one cycle (DAC sample 0 at edge 32, the realignment zeroing
at edge 5 and ``dacN_valid`` falling at edge 35), and the regenerated cases are
identical to the committed ones.

2 Results
=========

The function checks ran with ``signoff run signoff/caracara_duc.toml --only
lock,design,bench,coverage,mutants`` and ``signoff run
signoff/duc_antenna.toml --only lock,design,bench``, and the synthesis with
``make top-synth``. The figures before and after the change are given in the
following table. The after columns differ only in the testbench and its
cases: those of commit ``57e82f5`` (``build/h-rtl/top-function-committed-tb``),
and a revision whose ``reset_dsp`` adds a dsp reset in scan mode with every
clock stopped (``build/h-rtl/top-function-tree-tb``).

================================  ===============  ===============  ===============
Figure                            Before           After, 57e82f5   After, revised
                                                   testbench        testbench
================================  ===============  ===============  ===============
Bench runs                        11 of 11 pass    11 of 11 pass    11 of 11 pass
release_latency_cycles            38               39               39
dac_samples_per_cycle             1.0              1.0              1.0
Top coverage, lines               100% of 826      100% of 844      100% of 844
Top coverage, branches            99.4% of 324     99.4% of 324     99.7% of 324
Top mutants, all (at least 85%)   27 of 30         **25 of 30**     26 of 30
Top mutants, control              16 of 20         16 of 20         16 of 20
Partition bench                   pass             not run          pass
Top flops after synthesis         1,508            1,668            1,668
Top logic cells after synthesis   7,005            7,003            7,003
================================  ===============  ===============  ===============

Coverage, mutants and the partition bench before are from run 5
(``build/signoff-runs``), the other figures before from the RTL of commit
``13f15c7``. The DAC streams of
``workload``, ``startstop``, ``realign``, ``realign_early``, ``wrap`` and
``reset_ring`` were compared sample by sample between the two RTL versions on
all four antennas. Each is the same stream one cycle later, and in
``reset_dsp`` only the sample that the reset cuts differs.

With the testbench of commit ``57e82f5`` the top's mutant draw fails. Besides
four survivors of run 5's kind (the period counter and the reader's
``rel_first`` without reset, the index crossing's launch and a carrier gate's
test enable), ``feed[0].car_run_staged`` without reset survives. The register
runs on the ungated clock, which runs through every dsp reset of those runs,
so it loads the scheduler's reset value before the reset ends. Only a dsp
reset with ``clk_dsp`` stopped reaches it, and the revised ``reset_dsp``
catches it.

3 Not run
=========

No layout was built from this RTL, so the setup miss above is not yet shown to
be closed, and the stage's placement beside each partition is not yet seen.
Synthesis still names ``period_index[3:0]`` after the reader's ``slot_class``
port, and the start, abort and slot valid registers after the reader's ports,
because ``flow/synth.tcl`` takes a flop's name from the first of its aliases
after ``opt -purge``. A copy of the script that runs ``splitnets``,
``opt_clean`` and ``rename -wire`` before ``opt -purge`` names them
``u_scheduler.period_index``, ``u_scheduler.reader_start``,
``u_scheduler.reader_abort`` and ``feed[N].u_slot_table.release_valid``. The
partition's coverage and mutants, the gate simulation and sign-off were not
run.
