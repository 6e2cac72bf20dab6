.. ---------------------------------------------------------------
.. trial_synthesis.rst
.. First synthesis and the choice of HB1 length
.. ---------------------------------------------------------------

=========================
Trial Synthesis and HB1
=========================

The first halfband's length (``HB1_TAPS``) is the specification's area knob,
with 11, 15, 19 and 23 taps allowed. Each length was synthesised with the
flow's script (``flow/synth.tcl``, Yosys with the platform's area ABC script)
against the slow Liberty. Logic cells exclude the buffers and ties that ABC
inserts. The partition counts are given in the following table.

========  ===========  =====  ===================================
HB1_TAPS  Logic cells  Flops  Cell area with ABC buffers (um2)
========  ===========  =====  ===================================
11        29,865       2,853  445,000
15        31,046       3,015  468,000
19        32,510       3,177  491,000
23        33,351       3,339  505,000
========  ===========  =====  ===================================

The top's own logic came to 6,946 logic cells and 1,508 flops (7,641 cells with
ABC buffers), against the 12,000 planned. The largest partition units at 15
taps are the two mixers (3,792 cells each, two 16 by 16 products a cycle), the
two HB1 (3,463), HB3 (3,719), the two HB2 (2,505), the two gain stages
(1,844) and the two NCOs (1,606). The kit has no full-adder cell, so each
product is built from two-input gates, and the six 16-bit products that a
carrier needs every two cycles come to about 11,000 cells on their own.

Every length gives more than the planned 17,000 cells a partition, so the
shortest allowed length comes nearest to the planned total of 80,000 placed
cells. ``HB1_TAPS`` is set to 11 in ``rtl/duc_antenna.sv`` (commit
``ab1a192``), and the bench cases were regenerated for it. Placed, that gives
4 x 33,563 + 9,704 = 143,956 cells (run 2 of ``runs.rst``), 80% above the
planned total. The planned sizes are estimates in the requirements, and no
locked limit is broken: the partition's logic is within 1.5 times the locked
``cells = 34000``, and the top's within 1.5 times ``cells = 24000``.

The miss against the planned total stays open. Fewer cells would need less
function (fewer products a sample or narrower words), which the
specification does not allow.
