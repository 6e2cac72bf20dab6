.. ---------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ---------------------------------------------------------------

====
Runs
====

Every run that decided something is listed in the following table, failed
ones too. Slack is at the slow corner (1.08 V, 125 C) with 5% derates, the
specification's uncertainty and scan flops, with ideal clocks up to placement
and propagated clocks on extracted wires once routed. Hold is the worst at the
fast corner. Overflow is that of global routing, DRC the router's own count
after its last pass. Hold, overflow and DRC are not judged before the clock
tree and routing, so those columns read "not run" for the placement runs. Area is standard-cell area without
the macros. The top's figures rest on the placed partition's abstract and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 12 9 9 8 8 8 12 14

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``801583e``
     - duc_antenna, HB1 15
     - placement
     - -0.146
     - -0.146
     - not run
     - not run
     - not run
     - 535,400
     - ``placement.rst``
   * - 1
     - ``801583e``
     - caracara_duc
     - placement
     - +0.037
     - 0.000
     - not run
     - not run
     - not run
     - 181,308
     - ``placement.rst``
   * - 2
     - ``0c34cb1``
     - duc_antenna, HB1 11
     - placement
     - -0.053
     - -0.054
     - not run
     - not run
     - not run
     - 509,672
     - ``placement.rst``
   * - 2
     - ``0c34cb1``
     - caracara_duc
     - placement
     - +0.012
     - 0.000
     - not run
     - not run
     - not run
     - 181,219
     - ``placement.rst``
   * - 3
     - ``6ebf5dc``
     - duc_antenna, RTL ``9e9c10f``
     - routed, sign-off partial
     - +0.326
     - 0.000
     - -0.049
     - 0
     - 0
     - 543,792
     - ``routing.rst``
   * - 4
     - ``668005f``
     - duc_antenna, RTL ``832041d``
     - GDS, sign-off
     - +1.094
     - 0.000
     - -0.034
     - 0
     - 0
     - 535,861
     - ``routing.rst``
   * - 4
     - ``668005f``
     - caracara_duc
     - GDS, sign-off
     - +0.502
     - 0.000
     - -0.017
     - 0
     - 0
     - 209,932
     - ``routing.rst``
   * - 5
     - ``89eac17``
     - duc_antenna
     - GDS, sign-off
     - +1.373
     - 0.000
     - +0.074
     - 0
     - 0
     - 539,797
     - ``run5.rst``
   * - 5
     - ``89eac17``
     - caracara_duc
     - GDS, sign-off
     - -1.019
     - -4.245
     - -0.007
     - 0
     - 0
     - 210,538
     - ``run5.rst``
   * - 6a
     - ``f2fa08d``
     - duc_antenna
     - GDS, sign-off
     - +1.485
     - 0.000
     - +0.121
     - 0
     - 0
     - 538,501
     - ``run6.rst``
   * - 6a
     - ``f2fa08d``
     - caracara_duc
     - GDS, sign-off
     - met
     - 0.000
     - met
     - 0
     - 0
     - not recorded
     - ``run6.rst``
   * - 6b
     - ``4100174``
     - caracara_duc
     - GDS, flow timing
     - +0.414
     - 0.000
     - +0.061
     - 0
     - 0
     - not recorded
     - ``run6.rst``
   * - 6c
     - ``ca4e0be``
     - caracara_duc
     - global route, stopped
     - -0.342
     - -8.456
     - +0.115
     - 0
     - not run
     - 246,539
     - ``run6.rst``
   * - 7
     - ``ef1598a``
     - duc_antenna
     - GDS, sign-off (release)
     - +1.485
     - 0.000
     - +0.121
     - 0
     - 0
     - 538,501
     - ``release.rst``
   * - 7
     - ``ef1598a``
     - caracara_duc
     - GDS, sign-off (release)
     - +0.414
     - 0.000
     - +0.064
     - 0
     - 0
     - 236,389
     - ``release.rst``
   * - 8a
     - tree before ``690880e``
     - caracara_duc
     - GDS, 7 threads, run 7 views
     - +0.246
     - 0.000
     - +0.092
     - 0
     - 0
     - 242,827
     - ``run8.rst``
   * - 8b
     - tree before ``690880e``
     - duc_antenna
     - GDS, sign-off
     - +1.485
     - 0.000
     - +0.120
     - 0
     - 0
     - 538,501
     - ``run8.rst``
   * - 8b
     - tree before ``690880e``
     - caracara_duc
     - GDS, sign-off
     - +0.247
     - 0.000
     - +0.088
     - 0
     - 0
     - 242,863
     - ``run8.rst``
   * - 8c
     - ``690880e``
     - caracara_duc
     - GDS, 7 threads
     - +0.275
     - 0.000
     - +0.118
     - 0
     - 0
     - 241,029
     - ``run8.rst``
   * - 8d
     - ``50e130a``
     - caracara_duc
     - GDS, 7 threads
     - +0.252
     - 0.000
     - +0.139
     - 0
     - 0
     - 240,239
     - ``run8.rst``
   * - 9
     - ``e824620``
     - duc_antenna
     - GDS, sign-off (release 1.1)
     - +1.485
     - 0.000
     - +0.121
     - 0
     - 0
     - 538,501
     - ``release2.rst``
   * - 9
     - ``e824620``
     - caracara_duc
     - GDS, sign-off (release 1.1)
     - +0.252
     - 0.000
     - +0.139
     - 0
     - 0
     - 240,239
     - ``release2.rst``
   * - 10a
     - trial before ``b4c9d68``
     - caracara_duc
     - detailed route, extraction, 8 threads
     - +0.321
     - 0.000
     - +0.123
     - not read
     - 0
     - not read
     - ``run10.rst``
   * - 10b
     - ``b4c9d68``
     - caracara_duc
     - detailed route, extraction, 8 threads
     - +0.288
     - 0.000
     - +0.121
     - not read
     - not read
     - not read
     - ``run10.rst``
   * - 10c
     - ``646b258``
     - caracara_duc
     - detailed route, extraction, 8 threads
     - +0.284
     - 0.000
     - +0.095
     - not read
     - 0
     - not read
     - ``antenna_strict.rst``
   * - 11
     - ``646b258``
     - duc_antenna
     - GDS, sign-off (release 1.2)
     - +1.478
     - 0.000
     - +0.137
     - 0
     - 0
     - 539,113
     - ``release3.rst``
   * - 11
     - ``646b258``
     - caracara_duc
     - GDS, sign-off (release 1.2)
     - +0.339
     - 0.000
     - +0.098
     - 0
     - 0
     - 244,287
     - ``release3.rst``
   * - 12
     - ``dbbc326``
     - duc_antenna (ECO)
     - ECO stage, sign-off, 8 threads
     - +1.321
     - 0.000
     - +0.126
     - not run
     - 0
     - 540,599
     - ``eco.rst``
   * - 13
     - ``325359b``
     - duc_antenna (ECO)
     - ECO stage, GDS, sign-off (release 1.3)
     - +1.328
     - 0.000
     - +0.127
     - not run
     - 0
     - 540,599
     - ``eco.rst``
   * - 13
     - ``325359b``
     - caracara_duc (ECO)
     - GDS with the ECO partition, sign-off (release 1.3)
     - +0.339
     - 0.000
     - +0.098
     - not run
     - 0
     - 244,287
     - ``eco.rst``
   * - 14
     - ``ddb9207``
     - duc_antenna
     - GDS, release 1.3 flow on the folded RTL, sign-off power
     - +1.455
     - 0.000
     - +0.073
     - 0
     - 0
     - 537,962
     - ``release4.rst``
   * - 14
     - ``ddb9207``
     - caracara_duc
     - GDS, release 1.3 flow, sign-off power
     - +0.252
     - 0.000
     - +0.108
     - 0
     - 0
     - 244,619
     - ``release4.rst``
   * - 15
     - ``9bd09dc``, early leaves 0.15 ns
     - duc_antenna
     - GDS, sign-off
     - +0.494
     - 0.000
     - +0.118
     - 0
     - 0
     - 471,477
     - ``release4.rst``
   * - 16
     - ``9bd09dc``
     - duc_antenna
     - GDS, sign-off, clock-tree report
     - +0.484
     - 0.000
     - +0.123
     - 0
     - 0
     - 471,437
     - ``release4.rst``
   * - 16
     - ``333ced3``
     - caracara_duc
     - GDS, sign-off, clock-tree report
     - +0.481
     - 0.000
     - +0.113
     - 0
     - 0
     - 221,404
     - ``release4.rst``
   * - 17
     - ``333ced3``
     - duc_antenna
     - GDS, sign-off (release 1.4)
     - +0.484
     - 0.000
     - +0.123
     - 0
     - 0
     - 471,437
     - ``release4.rst``
   * - 17
     - ``333ced3``
     - caracara_duc
     - GDS, sign-off (release 1.4)
     - +0.481
     - 0.000
     - +0.113
     - 0
     - 0
     - 221,404
     - ``release4.rst``
   * - 18
     - ``973663d``
     - duc_antenna
     - GDS, sign-off, release 1.3's core
     - +0.410
     - 0.000
     - +0.098
     - 0
     - 0
     - 471,515
     - ``release4.rst``
   * - 18
     - ``973663d``
     - caracara_duc
     - GDS, clock-tree report (skew 0.850 ns), stopped in sign-off
     - +0.463
     - 0.000
     - +0.102
     - 0
     - 0
     - 222,554
     - ``release4.rst``
   * - 19
     - working tree
     - duc_antenna
     - GDS, sign-off without mutants and bench (23 passed); spares stage, tie-net route trials
     - +0.434
     - 0.000
     - +0.094
     - 0
     - 0
     - 480,281
     - ``release5.rst``
   * - 19
     - working tree
     - caracara_duc
     - GDS with the leaf balance, spared placement
     - +0.476
     - 0.000
     - +0.101
     - 0
     - 0
     - 231,341
     - ``release5.rst``
   * - 20
     - ``d0ec7d8``
     - duc_antenna
     - GDS, sign-off (release 1.5)
     - +0.434
     - 0.000
     - +0.094
     - 0
     - 0
     - 480,281
     - ``release5.rst``
   * - 20
     - ``d0ec7d8``
     - caracara_duc
     - GDS, sign-off (release 1.5)
     - +0.463
     - 0.000
     - +0.100
     - 0
     - 0
     - 231,358
     - ``release5.rst``
   * - 21
     - ``2e79a82``
     - duc_antenna
     - GDS, sign-off (release 1.5, tie wires on Metal1 and Metal2)
     - +0.498
     - 0.000
     - +0.131
     - 0
     - 0
     - 480,469
     - ``release5.rst``
   * - 21
     - ``2e79a82``
     - caracara_duc
     - GDS, sign-off (release 1.5, tie wires on Metal1 and Metal2)
     - +0.501
     - 0.000
     - +0.110
     - 0
     - 0
     - 230,955
     - ``release5.rst``
   * - 22
     - ``935da35``
     - duc_antenna
     - GDS (release 1.6 development build, partition unchanged)
     - +0.578 (flow)
     - 0.000
     - not run
     - 0
     - 0
     - 480,469
     - ``release6.rst``
   * - 22
     - ``935da35``
     - caracara_duc
     - GDS, sign-off stopped before DRC (mutants 25 of 30)
     - +0.457 (flow)
     - 0.000
     - not read
     - 0
     - 0
     - 234,450
     - ``release6.rst``
   * - 23
     - ``6d46548``
     - duc_antenna
     - GDS, sign-off (release 1.6, layouts built at ``935da35``)
     - +0.498
     - 0.000
     - +0.131
     - 0
     - 0
     - 480,469
     - ``release6.rst``
   * - 23
     - ``6d46548``
     - caracara_duc
     - GDS, sign-off (release 1.6, index and ring word crossings)
     - +0.457
     - 0.000
     - +0.086
     - 0
     - 0
     - 234,450
     - ``release6.rst``
   * - 24
     - ``3b65eb0``
     - duc_antenna
     - GDS, sign-off (release 1.6 from an empty build, DEF equal to run 23's)
     - +0.498
     - 0.000
     - +0.131
     - 0
     - 0
     - 480,469
     - ``release6.rst``
   * - 24
     - ``3b65eb0``
     - caracara_duc
     - GDS, sign-off (release 1.6 from an empty build, DEF equal to run 23's)
     - +0.457
     - 0.000
     - +0.086
     - 0
     - 0
     - 234,450
     - ``release6.rst``
