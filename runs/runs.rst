..
   ===========================================================================
   runs.rst : table of flow runs
   ===========================================================================

============
Flow runs
============

Table 1 lists the runs that decided something. Slack is at the slow corner
(hold at the fast corner) in nanoseconds, and area is the placed standard-cell
area. Overflow and DRC count are those of global and detailed routing. Routed
slack is sign-off's, from ``signoff run --only slack,electrical`` or the whole
run.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - first-synthesis
     - ``6256ea1``
     - slot
     - synthesis
     - -0.524
     - -11.80
     - 
     - 
     - 
     - 335,414
   * - first-synthesis
     - ``6256ea1``
     - cluster
     - synthesis
     - -0.671
     - -35.80
     - 
     - 
     - 
     - 425,467 (logic, SRAMs aside)
   * - ci-trial-1
     - ``7447c87``
     - slot
     - placement
     - 0.000
     - 0.000
     - +0.028
     - 
     - 
     - 389,641
   * - ci-trial-1
     - ``7447c87``
     - cluster
     - placement
     - -2.527
     - -123.80
     - -0.210
     - 
     - 
     - 489,512

   * - ci-trial-2
     - ``efa4de0``
     - slot
     - placement
     - 0.000
     - 0.000
     - +0.033
     - 
     - 
     - 389,617
   * - ci-trial-2
     - ``efa4de0``
     - cluster
     - placement
     - -3.306
     - -328.36
     - -0.190
     - 
     - 
     - (report's figure: 23,697 cells)

   * - ci-trial-3
     - ``f812c59``
     - cluster
     - placement
     - -1.943
     - -64.46
     - -0.152
     - 
     - 
     - 488,830

   * - place-repair
     - ``1350dc5``
     - slot
     - placement, repaired
     - +1.128
     - 0.000
     - +0.031
     - 
     - 
     - 389,196
   * - place-repair
     - ``1350dc5``
     - cluster
     - placement, repaired
     - +0.272
     - 0.000
     - +0.078
     - 
     - 
     - 485,836

   * - slot-signoff
     - ``f99c884``
     - slot
     - routed, whole sign-off
     - +0.569
     - 0.000
     - +0.070
     - 
     - 0
     - 407,393

   * - cluster-route-8
     - ``f99c884``
     - cluster
     - routed
     - -0.749
     - 
     - +0.073
     - 83
     - 0
     - 

   * - cluster-pins
     - ``bbf3fbc`` parent
     - cluster
     - routed, SRAM output registers at pins
     - -4.280
     - 
     - +0.069
     - 441
     - 0
     - 

   * - cluster-conflict
     - ``bbf3fbc``
     - cluster
     - routed
     - -0.121
     - 
     - +0.073
     - 18
     - 0
     - 

   * - cluster-ring
     - ``33e7f42``
     - cluster
     - routed
     - -0.082
     - 
     - +0.070
     - 14
     - 0
     - 

   * - cluster-signoff
     - ``900ae88``
     - cluster
     - routed, whole sign-off
     - -0.124
     - -0.478
     - +0.071
     - 14
     - 0
     - 528,266

   * - frozen-slot
     - ``789881d``
     - slot
     - routed
     - +0.649 (flow)
     - 0.000
     - +0.076
     - 4
     - 0
     - 410,156

   * - frozen-c1
     - ``e745ce5``
     - cluster
     - routed
     - -3.747 (flow)
     - -349.10
     - +0.008
     - 654
     - 0
     - 530,140

   * - frozen-c2
     - ``a6fcbdf``
     - cluster
     - routed
     - -0.164
     - -0.973
     - +0.093
     - 352
     - 0
     - 526,610

   * - frozen-c3
     - ``789881d``
     - cluster
     - routed
     - -0.147
     - -0.665
     - +0.051
     - 843
     - 0
     - 

   * - frozen-c5
     - ``ce4aaf2``
     - cluster
     - routed, before ECO
     - -0.087
     - -0.168
     - +0.094
     - 52
     - 0
     - 

   * - frozen-c6
     - ``ffa0855``
     - cluster
     - routed, before ECO
     - -0.212
     - -0.642
     - +0.094
     - 508
     - 0
     - 

   * - frozen-c8
     - ``05b646a``
     - cluster
     - routed, before ECO
     - +0.027
     - 0.000
     - +0.103
     - 138
     - 0
     - 536,280

   * - frozen-c8-eco
     - ``05b646a``
     - cluster
     - routed ECO
     - +0.085
     - 0.000
     - +0.103
     - 138
     - 0
     - 

   * - release-1.0
     - ``93d2efe``
     - slot
     - whole sign-off, PASS
     - +0.490
     - 0.000
     - +0.080
     - 4
     - 0
     - 410,156

   * - release-1.0
     - ``93d2efe``
     - cluster
     - whole sign-off, PASS
     - +0.085
     - 0.000
     - +0.103
     - 138
     - 0
     - 536,300

   * - release-try
     - ``47dba86``
     - cluster
     - whole sign-off, FAIL (drc, clocks)
     - +0.060
     - 0.000
     - +0.101
     - 94
     - 0
     - 528,880

   * - release-1.1
     - ``ed3444d``
     - slot
     - whole sign-off, PASS
     - +0.657
     - 0.000
     - +0.067
     - 14
     - 0
     - 406,420

   * - release-try
     - ``680a57f``
     - cluster
     - whole sign-off, FAIL (record)
     - +0.367
     - 0.000
     - +0.102
     - 84
     - 0
     - 539,210

   * - release-1.1
     - ``ed3444d``
     - cluster
     - whole sign-off, PASS
     - +0.367
     - 0.000
     - +0.102
     - 84
     - 0
     - 539,210

   * - capture-check
     - ``ed3444d``
     - cluster
     - sign-off slack, three modes, FAIL (capture removal)
     - +0.367
     - 0.000
     - -0.011
     - 84
     - 0
     - 539,210

   * - capture-repair
     - ``dbbda88``
     - cluster
     - sign-off slack, three modes
     - +0.126
     - 0.000
     - +0.104
     - 97
     - 0
     - 534,451

   * - release-1.2
     - ``86c9b1d``
     - slot
     - whole sign-off, three modes, PASS
     - +0.657
     - 0.000
     - +0.067
     - 14
     - 0
     - 406,420

   * - release-1.2
     - ``86c9b1d``
     - cluster
     - whole sign-off, three modes, PASS
     - +0.126
     - 0.000
     - +0.104
     - 97
     - 0
     - 534,450

   * - release-1.2
     - ``86c9b1d``
     - test top
     - sign-off run, 17 pass, 3 open (tool rows)
     - +0.675
     - 0.000
     - +0.147
     - 
     - 0
     - 

   * - grade166-listing
     - ``86c9b1d``
     - slot
     - release 1.2 layout, sign-off slack at 6.0 ns
     - -0.009
     - -0.009
     - +0.067
     - 14
     - 0
     - 406,420

   * - grade166-listing
     - ``86c9b1d``
     - cluster
     - release 1.2 layout, sign-off slack at 6.0 ns
     - -0.906
     - -35.110
     - +0.104
     - 97
     - 0
     - 534,450

   * - grade166-listing
     - ``86c9b1d``
     - test top
     - release 1.2 layout, sign-off slack at 6.0 ns
     - -0.647
     - -3.847
     - +0.147
     - 
     - 0
     - 

   * - grade166-first
     - ``4595376``
     - slot
     - flow at 6.0 ns, sign-off slack at 6.0 ns
     - +0.434
     - 0.000
     - +0.071
     - 2
     - 0
     - 405,912

   * - grade166-first
     - ``4595376``
     - cluster
     - flow at 6.0 ns, sign-off slack at 6.0 ns; whole run fails antenna
     - +0.087
     - 0.000
     - +0.096
     - 250
     - 0
     - 534,337

   * - grade166-record
     - ``79beb1e``
     - cluster
     - slot input buffers, ECO aim 0.10 ns; whole runs at 150 and 166 MHz, PASS
     - +0.161
     - 0.000
     - +0.092
     - 242
     - 0
     - 538,890

   * - release-1.3
     - ``959e4fb``
     - slot
     - whole sign-off, 150 MHz, three modes, PASS
     - +1.100
     - 0.000
     - +0.071
     - 2
     - 0
     - 405,912

   * - release-1.3
     - ``959e4fb``
     - slot
     - whole sign-off, 166 MHz, three modes, PASS
     - +0.434
     - 0.000
     - +0.071
     - 2
     - 0
     - 405,912

   * - release-1.3
     - ``959e4fb``
     - cluster
     - whole sign-off, 150 MHz, three modes, PASS
     - +0.827
     - 0.000
     - +0.092
     - 242
     - 0
     - 538,890

   * - release-1.3
     - ``959e4fb``
     - cluster
     - whole sign-off, 166 MHz, three modes, PASS
     - +0.161
     - 0.000
     - +0.092
     - 242
     - 0
     - 538,890

   * - release-1.3
     - ``959e4fb``
     - test top
     - sign-off run, 150 MHz, 17 pass, 3 open (tool rows)
     - +1.091
     - 0.000
     - +0.115
     - 
     - 0
     - 

   * - release-1.3
     - ``959e4fb``
     - test top
     - sign-off run, 166 MHz, 17 pass, 3 open (tool rows)
     - +0.412
     - 0.000
     - +0.115
     - 
     - 0
     - 

   * - release-1.4
     - ``cb4f38c``
     - slot
     - whole sign-off, 150 MHz, three modes, PASS
     - +1.100
     - 0.000
     - +0.071
     - 2
     - 0
     - 405,912

   * - release-1.4
     - ``cb4f38c``
     - slot
     - whole sign-off, 166 MHz, three modes, PASS
     - +0.434
     - 0.000
     - +0.071
     - 2
     - 0
     - 405,912

   * - release-1.4
     - ``cb4f38c``
     - cluster
     - whole sign-off, 150 MHz, three modes, PASS (after the record renewal)
     - +0.785
     - 0.000
     - +0.103
     - 292
     - 0
     - 518,808

   * - release-1.4
     - ``cb4f38c``
     - cluster
     - whole sign-off, 166 MHz, three modes, PASS (after the record renewal)
     - +0.119
     - 0.000
     - +0.103
     - 292
     - 0
     - 518,808

   * - release-1.4
     - ``24f94eb``
     - slot
     - whole sign-off, 150 MHz, three modes, PASS
     - +1.100
     - 0.000
     - +0.071
     - 2
     - 0
     - 405,912

   * - release-1.4
     - ``24f94eb``
     - slot
     - whole sign-off, 166 MHz, three modes, PASS
     - +0.434
     - 0.000
     - +0.071
     - 2
     - 0
     - 405,912

   * - release-1.4
     - ``24f94eb``
     - cluster
     - whole sign-off, 150 MHz, three modes, PASS (clock input buffer)
     - +0.800
     - 0.000
     - +0.103
     - 292
     - 0
     - 518,820

   * - release-1.4
     - ``24f94eb``
     - cluster
     - whole sign-off, 166 MHz, three modes, PASS (clock input buffer)
     - +0.134
     - 0.000
     - +0.103
     - 292
     - 0
     - 518,820

   * - release-1.4
     - ``24f94eb``
     - test top
     - sign-off run, 150 MHz, 17 pass, 3 open (tool rows)
     - +0.817
     - 0.000
     - +0.138
     - 
     - 0
     - 

   * - release-1.4
     - ``24f94eb``
     - test top
     - sign-off run, 166 MHz, 17 pass, 3 open (tool rows)
     - +0.151
     - 0.000
     - +0.138
     - 
     - 0
     - 

   * - trial-B
     - working copy
     - slot
     - spares before the tree, sign-off slack at 166 MHz
     - +0.217
     - 0.000
     - +0.082
     - 
     - 0
     - 

   * - trial-G
     - working copy
     - cluster
     - spares after the tree, 69 groups, sign-off slack at 166 MHz
     - +0.269
     - 0.000
     - +0.087
     - 
     - 0
     - 

   * - release-1.5
     - ``30834bf``
     - slot
     - whole sign-off, 150 MHz, PASS
     - +0.883
     - 0.000
     - +0.082
     - 2
     - 0
     - 410,620

   * - release-1.5
     - ``30834bf``
     - slot
     - whole sign-off, 166 MHz, PASS
     - +0.217
     - 0.000
     - +0.082
     - 2
     - 0
     - 410,620

   * - release-1.5
     - ``30834bf``
     - cluster
     - whole sign-off, 150 MHz, PASS
     - +0.813
     - 0.000
     - +0.092
     - 360
     - 0
     - 544,570

   * - release-1.5
     - ``30834bf``
     - cluster
     - whole sign-off, 166 MHz, PASS
     - +0.147
     - 0.000
     - +0.092
     - 360
     - 0
     - 544,570

   * - release-1.5
     - ``bc00e36``
     - slot change
     - whole sign-off, 150 and 166 MHz, PASS
     - +0.231
     - 0.000
     - +0.080
     - 
     - 0
     - 

   * - release-1.5
     - ``bc00e36``
     - cluster change
     - whole sign-off, 150 and 166 MHz, PASS
     - +0.813
     - 0.000
     - +0.092
     - 
     - 0
     - 

   * - release-1.5
     - ``30834bf``
     - test top
     - sign-off run, 150 MHz, 17 pass, 3 open (tool rows)
     - +0.555
     - 0.000
     - +0.141
     - 
     - 0
     - 

   * - release-1.5
     - ``30834bf``
     - test top
     - sign-off run, 166 MHz, slack fails (reset path)
     - -0.111
     - -0.111
     - +0.141
     - 
     - 0
     - 

   * - trial-1.6
     - ``77b4cf1``
     - cluster
     - routed ECO round 1, hold padding, fails (extraction refused)
     - -0.318
     - -2.393
     - +0.057
     - 219
     - 8
     - 

   * - trial-1.6
     - ``863f6f8``
     - cluster
     - routed ECO, hold unpadded, 166 MHz slack
     - +0.201
     - 0.000
     - +0.057
     - 219
     - 0
     - 

   * - clean-1.6
     - ``4bef459``
     - cluster
     - routed ECO round 1, three route calls, fails
     - -0.318
     - 
     - +0.057
     - 219
     - 1
     - 

   * - clean-1.6
     - ``3cf602d``
     - cluster
     - routed ECO, six route calls, 166 MHz slack
     - +0.200
     - 0.000
     - +0.057
     - 219
     - 0
     - 

   * - release-1.6
     - ``3cf602d``
     - slot
     - whole sign-off, 150 and 166 MHz, PASS
     - +0.217
     - 0.000
     - +0.082
     - 2
     - 0
     - 410,617

   * - release-1.6
     - ``3cf602d``
     - cluster
     - whole sign-off, 150 MHz, PASS
     - +0.866
     - 0.000
     - +0.057
     - 219
     - 0
     - 537,703

   * - release-1.6
     - ``3cf602d``
     - cluster
     - whole sign-off, 166 MHz, PASS
     - +0.200
     - 0.000
     - +0.057
     - 219
     - 0
     - 537,703

   * - release-1.6
     - ``3cf602d``
     - slot change
     - whole sign-off, 150 and 166 MHz, PASS
     - +0.231
     - 0.000
     - +0.080
     - 
     - 0
     - 

   * - release-1.6
     - ``3cf602d``
     - test top
     - sign-off run, 150 MHz, 17 pass, 3 open (tool rows)
     - +0.890
     - 0.000
     - +0.108
     - 
     - 0
     - 

   * - release-1.6
     - ``3cf602d``
     - test top
     - sign-off run, 166 MHz, 17 pass, 3 open (tool rows)
     - +0.224
     - 0.000
     - +0.108
     - 
     - 0
     - 

   * - release-1.6
     - ``3cf602d``
     - test top
     - flat run, every mode, slow and fast, 166 MHz (make pair-flat)
     - +0.227
     - 0.000
     - +0.048
     - 
     - 
     - 

   * - trial-1.7-T3
     - ``1f6ffba``
     - cluster
     - port strip branches in the routed ECO (flow of this commit with branches for the port strips only, constraints of release 1.6), 166 MHz slack before the second round
     - +0.106
     - 0.000
     - +0.062
     - 
     - 0
     - 

   * - trial-1.7-T4
     - ``1f6ffba``
     - cluster
     - every far spare flop on a branch (flow of this commit, constraints of release 1.6), 166 MHz slack before the second round, utilization 63.10%
     - +0.242
     - 0.000
     - +0.045
     - 
     - 0
     - 

   * - trial-1.7-T5
     - ``510bdd4``
     - cluster
     - with the read word's multicycle paths (the content of this commit), 166 MHz slack
     - +0.112
     - 0.000
     - +0.093
     - 101
     - 0
     - 

   * - release-1.7
     - ``81b1da3``
     - slot
     - whole sign-off, 150 and 166 MHz, PASS
     - +0.217
     - 0.000
     - +0.082
     - 2
     - 0
     - 410,617

   * - release-1.7
     - ``81b1da3``
     - cluster
     - whole sign-off, 150 MHz, PASS
     - +0.778
     - 0.000
     - +0.093
     - 101
     - 0
     - 539,764

   * - release-1.7
     - ``81b1da3``
     - cluster
     - whole sign-off, 166 MHz, PASS
     - +0.112
     - 0.000
     - +0.093
     - 101
     - 0
     - 539,764

   * - release-1.7
     - ``81b1da3``
     - slot change
     - whole sign-off, 150 and 166 MHz, PASS
     - +0.231
     - 0.000
     - +0.080
     - 
     - 0
     - 
   * - release-1.7
     - ``81b1da3``
     - test top
     - sign-off run, 150 MHz, 17 pass, 3 open (tool rows)
     - +0.829
     - 0.000
     - +0.156
     - 
     - 0
     - 

   * - release-1.7
     - ``81b1da3``
     - test top
     - sign-off run, 166 MHz, 17 pass, 3 open (tool rows)
     - +0.193
     - 0.000
     - +0.156
     - 
     - 0
     - 

   * - release-1.7
     - ``81b1da3``
     - test top
     - flat run, every mode, slow and fast, 166 MHz (make pair-flat)
     - +0.133
     - 0.000
     - +0.106
     - 
     - 
     - 

On the frozen outline the slot's row gives the flow's own slack, and the
cluster's rows give sign-off's (``--only slack,electrical,antenna``) except
where marked; overflow there is counted against the adjusted capacity.

Records: ``first_placement.rst``, ``placement_repair.rst``,
``routing_first_pass.rst``, ``closure_frozen_outline.rst``,
``test_top_closure.rst``, ``release_1_2.rst``, ``power_1_4.rst``,
``release_1_4.rst``, ``spares_1_5.rst``, ``release_1_5.rst``,
``release_1_6.rst``, ``release_1_7.rst``.
