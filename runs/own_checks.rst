=====================
The project's checks
=====================

``make signoff`` runs six checks of the project's own after the sign-off command. Each fails when
it cannot run, prints its figures, and has a ``-bad`` target that plants a fault and must see the
check fail for that reason. This page gives what each was run on in this version. None has run on
a routed top, which does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Run on, result
     - Bad input, result
   * - flat-timing
     - placed netlists of both levels without parasitics, ideal clocks (development switch
       NO_PARASITICS=1): every mode, SS setup +182.9 ps, FF hold -16.1 ps before the tree, so it
       failed, as a placed netlist must
     - twelve hold buffers ahead of partition 3's desc_pop: setup -667.4 ps on the path into
       u_port[3].u_partition, FAIL as required
   * - clock-tree
     - the partition alone on a trial tree: core_clk skew at most 14.3 ps, rx skew at most 92.7 ps
     - three buffers ahead of partition 5's core_clk pin: insertion 621.4 ps and skew 318.7 ps, FAIL
       as required
   * - floorplan-targets
     - placed databases with planted IR figures: utilization 57.4%, channels 12.00 um, SLVT 0%
     - partition 1 moved 6 um east (an 18.00 um channel) and the top's IR figure raised to a 5.36%
       sum: FAIL on both, as required
   * - scan-shift
     - the routed partition (P3) with the placed top (T4's placement): 22 of 22 chains, PASS,
       partition 3,552 and 326 flops, top 5,972, 5,972, 5,970 and 226, in 11 minutes
     - the test enable of one descriptor entry's clock gate tied low in P3's netlist: the partition's
       rx chain never delivers its pattern, FAIL 1 of 2, as required
   * - four-state
     - the routed partition with the placed top: 32 of 76 control outputs unknown (apb_prdata on
       one read), FAIL, open in signoff/pending
     - on the earlier placed netlists, the reset of the flop behind apb_pready removed: apb_pready
       unknown, FAIL as required
   * - mode-switch-final
     - P3's netlist: ten switches, shortest fifo_wclk pulse 620.6 ps, 275 of 275 frames, PASS
     - the mux enables without their handshake: a short pulse, FAIL as required

The flat-timing, clock-tree and floorplan-targets runs and their bad inputs were made on the
placed databases of the first placement (P1, T2) with a trial clock tree, while their scripts were
written. The four-state bad input was run on the same databases.
