=====================
The project's checks
=====================

``make signoff`` runs six checks of the project's own after the sign-off command. Each fails when
it cannot run, prints its figures, and has a ``-bad`` target that plants a fault and must see the
check fail for that reason. This page gives what each was run on in this version. The runs on
final layouts are on the routed top T7 (commit ad71d52) with the routed partition P5, from the
netlists and parasitics that ``signoff run`` wrote for each level.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Run on, result
     - Bad input, result
   * - flat-timing
     - T7 with P5, every mode at SS and FF: setup -221.5 ps at SS in FAST (775 endpoints, the PCS
       inputs), -149.3 ps in SLOW, -250.8 ps in shift; hold -4.7 ps (SS) and -5.2 ps (FF) on egress
       scan hops, -570.7 ps at SS in shift (1,814 endpoints); FAIL, open in signoff/pending
     - twelve hold buffers ahead of partition 3's desc_pop, on placed netlists: setup -667.4 ps on
       the path into u_port[3].u_partition, FAIL as required
   * - clock-tree
     - T7 with P5: core_clk 545 to 738 ps, skew 192.8 ps at SS, skew 147.0 ps at FF, FAIL; rx at
       most 440 ps, skew 39.3 ps; the partition alone passes (core_clk 184 to 191 ps, rx 356 to
       423 ps at SS); open in signoff/pending
     - three buffers ahead of partition 5's core_clk pin, on placed netlists: insertion 621.4 ps
       and skew 318.7 ps, FAIL as required
   * - floorplan-targets
     - T7 with P5: partition utilization 58.60%, widest channel 12.00 um, SLVT 0% at both levels,
       IR drop 0.221% + 1.394% = 1.615% against 3%, PASS (the top's figure from the report of T7's
       first sign-off attempt, on the same layout)
     - partition 1 moved 6 um east (an 18.00 um channel) and the top's IR figure raised to a 5.36%
       sum, on placed databases: FAIL on both, as required
   * - scan-shift
     - T7's final netlist with P5's: 22 of 22 chains, PASS (partition 3,552 and 326 flops, top
       5,972, 5,972, 5,970 and 226), in 14 minutes
     - the test enable of one descriptor entry's clock gate tied low in P3's netlist: the partition's
       rx chain never delivers its pattern, FAIL 1 of 2, as required
   * - four-state
     - T7's final netlist with P5's: 0 of 76 control outputs unknown, PASS
     - on the earlier placed netlists, the reset of the flop behind apb_pready removed: apb_pready
       unknown, FAIL as required
   * - mode-switch-final
     - P5's netlist: fifo_wclk unknown or short from 31.2 to 50.6 ns while both resets are
       asserted, FAIL; the ten switches after it pass (620.6 ps, 275 of 275 frames); open in
       signoff/pending
     - the mux enables without their handshake: a short pulse, FAIL as required

The bad inputs of flat-timing, clock-tree and floorplan-targets were made on the placed databases
of the first placement (P1, T2) with a trial clock tree, while their scripts were written, and were
not run again on T7. The four-state bad input was run on the same databases.
