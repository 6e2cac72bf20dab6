.. ---------------------------------------------------------------
.. index.rst
.. Caracara-DUC document set
.. ---------------------------------------------------------------

============
Caracara-DUC
============

Caracara-DUC is the transmit IQ decompressor and digital upconverter of a
4T4R small-cell radio unit, built in IHP SG13G2. It receives compressed IQ
frames from the fronthaul PHY at 61.44 MHz, buffers them against up to 50 us
of delay variation, releases them against the 10 ms radio frame strobe and
turns each antenna's two 10 MHz carriers into one 122.88 Msps DAC stream. The
top level ``caracara_duc`` holds the frame receiver, the frame buffers, the
scheduler and ring node 0. Four copies of the hardened partition
``duc_antenna`` decode, interpolate, mix and combine the carriers of one
antenna each.

The documents are listed in the following table.

========================  ==================================================
Document                  Contents
========================  ==================================================
``specification.rst``     function, clocks, gating, resets and crossings
``interface.rst``         ports, register ring, registers and their timing
``floorplan.rst``         outline, partition and top floorplans, port
                          budgets
``integration.rst``       placement in the chip, clocks, start-up, scan and
                          hand-off views
``verification.rst``      reference model, testbench runs and their results
``design_review.rst``     faults found in the plan and the tests that cover
                          them
========================  ==================================================
