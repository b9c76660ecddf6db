=====================================
make signoff from a clean checkout
=====================================

M1 is ``make signoff`` on a fresh clone of commit b52e91a, with an empty build folder, 8 flow
threads and ``signoff run -j 8`` (the Makefile's defaults).

Partition
=========

The partition was built from its RTL to GDS, through its ECO stage and its three timing views,
and signed off in about 45 minutes:

.. code-block:: text

   SIGNOFF PASS sqm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its report gives the same 120 figures as P5's, but for the RTL simulation's run time (19.46 s
against 19.52 s): setup +57.7 ps at SS, hold +3.1 ps at FF, IR drop 0.221%,
utilization 58.60%, 16,251 placed cells, 2.68 mW, no DRC marker. The partition's flow repeats
exactly at 8 threads, and P5 is what make builds.

Top
===

The top's synthesis, floorplan, placement and clock tree ran, and its global-route stage stopped
in the project's pre-route script (``flow/sqm_top/route_prep.tcl``):

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_19_buffer/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out_19_gated

The scan-out port buffers are dont_touch, so that timing-driven placement does not remove them,
and the repair before global routing would buffer the net in front of one. T10 to T12 were built
from T8's placement, where route_prep.tcl had only just put those buffers back beside their gates,
so their nets were short and this never happened there. Commit 9a5e237 frees the 20 buffers from
route_prep.tcl through the stage's repairs and holds them again in a new post-route script
(``flow/sqm_top/route_post.tcl``, which stops unless it finds all 20); the routing ECO frees them
around its own repair too.

Every step after the top's build failed in turn for want of its inputs (flat-timing, clock-tree,
floorplan-targets, scan-shift, four-state); mode-switch-final, on the partition alone, passed.
``make signoff`` ended with ``failed: signoff-top flat-timing clock-tree floorplan-targets
scan-shift four-state``.

Rerun
=====

The same clone was brought to commit 9a5e237 and ``make signoff`` run again with
``SIGNOFF_STEPS`` leaving out the partition's sign-off run, which had passed. The stages before
the top's global route have the same inputs at both commits, so make took them as built and
started at the global route. The new scripts freed and held the 20 buffers as intended
(FLW-0774, FLW-0775), the global route passed, and the detailed route reached 0 violations (about
60 minutes on 8 threads).

Before the ECO stage began, the clone was brought to commit 93ee23f, whose only change to the
flow runs each pass's five hold-list sessions side by side. The functional swaps found nothing to
swap; the first pass's lists held 8, 14 and 159 endpoints under 12 ps in shift at SS, TT and FF,
and 0 and 116 in the functional mode at TT and FF; its routing session added 25 scan-out
repeaters, 2 trunk buffers, 162 hold cells at 159 endpoints and 91 partition-input repeaters, and
read +17.5 ps of setup before detailed routing. The detailed routing then stopped 15 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fifo_read\[2\].u_reader.u_store.g_entry\[8\].value\[45\]$_DFF_P_/SE does not have access point

and make signoff ended with ``failed: signoff-top flat-timing clock-tree floorplan-targets
scan-shift four-state`` (mode-switch-final passed again). Commit 9cda214 catches that stop in the
routing session, takes the wires off the named pins' nets, routes them again globally and runs
the detailed routing again (three rounds at most). With the clone at 9cda214, the rest of the ECO
stage was run by hand with the recipe's own commands (``make -n``), from the first pass's routing
session on, since make would have started the stage again from the functional swaps.


M2: make signoff's steps on a new machine
==========================================

M2 is a fresh clone of commit b192b9f (flow of commit 9cda214) with an empty build folder, on a
machine whose build folder had been lost, so nothing was taken as built. The steps of ``make
signoff`` were run as their own make targets, so that independent ones could run side by side:
``make views-port`` at 8 flow threads (the Makefile's default, at which P5 repeats), then ``make
signoff-port`` with ``SIGNOFF_JOBS=4`` beside ``make eco-top`` at ``FLOW_CORES=12``.

Partition
---------

The partition was built from its RTL to GDS, through its ECO stage and its three timing views, in
40 minutes, and its sign-off run took 14 minutes beside the top's flow:

.. code-block:: text

   SIGNOFF PASS sqm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its report's 15 main figures equal those of ``runs/signoff.csv`` (P5): setup +57.7 ps at SS, hold
+3.1 ps at FF, 2.68 mW, 12,911 synthesized cells, 69,070 um of wire. The partition's ECO stage
swapped 2 cells and left one hold reading of -0.5 ps at its own FF session (``fifo_wen[0]``),
which sign-off, one corner a session, reads as met (+3.1 ps).

Top, to the routed database
---------------------------

At 12 threads the top took 83 minutes from synthesis to the routed, filled database: synthesis 3
minutes, floorplan 1, placement 11, the tree step 9, global route 12 (no overflow; the 20
scan-out port buffers freed and held again, FLW-0774 and FLW-0775), detailed route 39 (0
violations, 30 GB at its peak) and the final report 5. The ECO stage's functional swaps found
nothing to swap, and the first pass's hold lists held the same counts as M1's rerun at 8 threads
(8, 14 and 159 endpoints under 12 ps in shift at SS, TT and FF; 0 and 116 in the functional mode
at TT and FF), so the routed top repeats across the two thread counts as far as these read.

The first pass's routing session added the same cells as M1's rerun (25 scan-out repeaters, 2
core_clk trunk buffers, 162 hold cells at 159 endpoints, 91 partition-input repeaters, and 6 setup
flavour swaps) and read +17.5 ps of setup before detailed routing. Its detailed routing stopped 15 minutes in with DRT-1231 on the same pin as M1's rerun
(``u_fifo_read[2].u_reader.u_store.g_entry[8].value[45]$_DFF_P_/SE``); the routing session took
the wires off its net (FLW-0820) and ran the detailed routing again, as commit 9cda214 intends.
That second round routed the design to its end, and then stopped as it wrote its marker report:

.. code-block:: text

   [ERROR ODB-0269] Unable to open $::env(ECO_OUT)/eco_route_drc.rpt to write markers
   [ERROR FLW-0821] Detailed routing stopped in round 2: ODB-0269

OpenROAD's ``tee`` expands its command as a list without substitution, and commit 9cda214 passed
the command in braces, so the router got the report's path unsubstituted. The first round never
reached that point. Commit f3a0ded builds the command as a list (seen with ``tee`` in openroad on
a stand-in command, which got the substituted path). With the clone at f3a0ded, ``make eco-top``
at 12 threads ran the ECO stage again from the functional swaps, since the routing script had
changed.

The ECO stage again
-------------------

``make eco-top`` repeated the functional swaps (none) and the first pass's lists (the same five
counts), and the routing session stopped again on the same pin in its first round (FLW-0820,
1,103 s in). This time the second round ran to its end, 47 minutes later, but it did not
converge: from its fourth iteration on it held about 2,860 markers, and it ended after 64
iterations with 2,861 (runs/excerpts/sqm_top_m2_eco_pass1_drt.txt; the first attempt's stop is in
runs/excerpts/sqm_top_m2_eco_pass1_stop.txt):

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     49      0     62      0     29      0     21      0
   EOL                 42      0     26      0     21      0      6      0     22      0      0
   Metal Spacing       62      0     60      0     26      0      5      0     17      0      0
   Short              449     25    422      3    309     14    130      3    352      0      6
   eolKeepOut         303      0    165      0    111      0     51      0     69      0      0

The markers lie across the die's whole width in the centre band (y from 60 to 140 um, the top's
logic), and the nets most often named are the ECO's own partition-input repeaters, scan-out nets
and their neighbours, not the one net whose wires were taken off. T11 and T12, whose routing
sessions ran the detailed routing once, ended with 0 violations, as did this run's own route
before the ECO stage. What this run shows is that a second ``detailed_route`` in the
session that the first one stopped in does not converge; why it does not was not found.
Commit d61adea therefore runs each round in a session of its own: on DRT-1231 the routing session
writes the pins to ``eco_route_access_pins.txt`` and stops (FLW-0824), and make runs it again
from the same routed database (three sessions at most), where the pins' nets lose their wires
with the other changed nets before global routing. The session's edits repeat exactly (M2's two
attempts made the same cells). Of this, only the Makefile's loop was run, with stand-in scripts
in place of openroad (one, two and three stops: the loop ran two and three sessions, and failed
after the third), and the reading of the pin list on M2's first-pass database (it named net20710,
the net of FLW-0820); no routing session has run it.

The routing session did not read its own marker count, so it wrote the database and the second
pass began on it. Commit b55d076 makes the routing session stop (FLW-0823) when the router's
marker report holds any violation; ``make check-drt-report`` shows that reading pass an empty
report and fail on a report with three markers, on one with a line of another form and on a
missing one, and the reading gives 2,861 on this pass's report.

The second pass and the sign-off run
------------------------------------

Before commit b55d076 the routing session did not read its marker count, so in M2 it wrote the
first pass's database with its 2,861 markers, and make went on. The second pass's lists held 0,
0 and 23 endpoints under 12 ps in shift at SS, TT and FF, and 0 and 23 in the functional mode at
TT and FF; its routing session added 23 hold cells, 3 partition-input repeaters and 6 flavour
swaps, read +24.0 ps of setup before detailed routing, and its detailed routing, which works only
where the pass changed something, went from 615 markers to 0 in four iterations (30 minutes).

``make signoff-top`` (``SIGNOFF_JOBS=12``, ``--record``) then ran, and beside it, once the run had
judged its parasitics, ``make flat-timing`` and ``make clock-tree`` for each mode in work folders
of their own, and ``make scan-shift``, ``four-state`` and ``mode-switch-final``. The run was not
complete when this record was written; the lines that it had printed by then (runs/excerpts/
sqm_top_m2_signoff_lines.txt):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  bench        33 of 33 items passed, 94 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  crossings    16 of 16 items passed, 238 s
   PASS  macros       15 of 15 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 543 s
   PASS  electrical   19 of 19 items passed, 576 s
   PASS  parasitics   3 of 3 items passed, 578 s
   PASS  slack        63 of 63 items passed, 601 s
   PASS  corners      14 of 14 items passed, 601 s
   PASS  power        21 of 21 items passed, 657 s
   PASS  lvs          7 of 7 items passed, 835 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  mutants      2 of 2 items passed, 1233 s
   PASS  routing      6 of 6 items passed, 1589 s
   PASS  rtl          6 of 6 items passed, 1623 s
   FAIL  drc          3 of 4 items passed, 2064 s

The worst slack that its timing sessions wrote, one mode and corner a session, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - fast, slow
     - +23.9
     - +196.9
     - +269.0
     - +29.6
     - +18.0
     - +11.9
   * - shift
     - +696.1
     - +823.8
     - +895.3
     - +29.6
     - +18.0
     - +11.9

These beat T12's where they differ (setup at SS +23.9 against +20.2 ps, hold at FF +11.9 against
+10.9 ps in shift). The run's routing check wrote marker reports for two of its tiles and for
parts of them (33, 45, 48, 12 and 2 markers), none at a box of the first pass's 2,861, and passed
all 6 of its items; how it judged those reports was not read. Its DRC deck, on 173 of the die's
861 windows, failed on one V1.S.2 marker at (297.54, 109.45) um, the rule of T10's and T11's
marker, which T12 had mended by moving two cells; whether it comes from the first pass's
routing was not read. The checks clocks, constrained, sdc, exceptions, levels, goals, faults and
record had not printed when this record was written (three of its timing audit sessions were
still running after 30 minutes), so
the run has no verdict line and wrote no report; floorplan-targets, which reads that report, did
not run.

The project's own checks on M2 (runs/excerpts/sqm_top_m2_clock_tree.txt and
sqm_top_m2_flat_timing.txt):

.. code-block:: text

   make flat-timing: PASS (each mode at SS and FF)
   flat fast  SS setup WNS      11.9 ps  violating endpoints 0
   flat fast  SS hold  WNS      12.5 ps  violating endpoints 0
   FLAT TIMING PASS fast SS
   flat fast  FF setup WNS     270.7 ps  violating endpoints 0
   flat fast  FF hold  WNS       1.6 ps  violating endpoints 0
   FLAT TIMING PASS fast FF
   flat slow  SS setup WNS      21.6 ps  violating endpoints 0
   flat slow  SS hold  WNS      12.5 ps  violating endpoints 0
   FLAT TIMING PASS slow SS
   flat slow  FF setup WNS     270.7 ps  violating endpoints 0
   flat slow  FF hold  WNS       1.6 ps  violating endpoints 0
   FLAT TIMING PASS slow FF
   flat shift SS setup WNS     229.1 ps  violating endpoints 0
   flat shift SS hold  WNS      14.5 ps  violating endpoints 0
   FLAT TIMING PASS shift SS
   flat shift FF setup WNS     652.3 ps  violating endpoints 0
   flat shift FF hold  WNS       1.6 ps  violating endpoints 0
   FLAT TIMING PASS shift FF
   make clock-tree: FAIL in fast and slow at SS (core_clk insertion 605.4 ps > 560, skew 115.2 ps > 100); PASS in shift
   make scan-shift: SCAN SHIFT PASS: 22/22 chains passed (sqm_port 2/2, sqm_top 20/20)
   make four-state: FOUR STATE PASS: 76 control outputs checked in 1876 cycles, 0 unknown
   make mode-switch-final: MODE SWITCH PASS (10 switches, shortest pulse 620.6 ps, 275 of 275 frames, 0 lost)
   make floorplan-targets: not run (it reads the sign-off report, which the unfinished run had not written)

The make-built tree is worse than T12's: core_clk reaches its sinks 490 to 605 ps after the pin
at SS (skew 115.2 ps) against T12's 481 to 575 ps (93.8 ps); at FF 311 to 394 ps (skew 82.9 ps).
The rx trees read as T12's (385 to 424 ps, skew 39.3 ps at SS).

The audits that M2's run had not printed
----------------------------------------

In the next session the machine still held M2's build folder, and the checks that the run had
not printed were run on M2's layout by themselves, with a folder of their own
(``signoff run signoff/sqm_top.toml -j 4 --only clocks,constrained,sdc,exceptions,levels,goals,faults``,
from the clone at f3a0ded). They took 4,117 s, most of it in the three timing audit sessions
(fast, slow and shift at SS, about 35 minutes each at one thread):

.. code-block:: text

   PASS  clocks       21 of 21 items passed, 4116 s
   PASS  exceptions   3 of 3 items passed, 4117 s
   PASS  sdc          47 of 47 items passed, 4118 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        0 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run

``constrained`` passed too (report.json; passed checks without items print no line). goals
erred because ``--only`` left out the bench, whose two figures it judges; the full run judges them.
record was not run. So of M2's checks only drc failed (the one V1.S.2 marker) and size stood
open.

The DRC marker was then read on M2's layout. It lies between the router's V1 cut on the CLK pin
of the clock gate ``u_fifo_read[6].u_reader.u_store.g_entry[1].u_gate.u_icg`` (ICGx8DC, net
``clknet_leaf_126_core_clk_int``, cut at 297.540-297.558, 109.422-109.440 um) and the cell's own
V1 cut on that pin (297.518-297.536, 109.458-109.476 um): 4 nm apart in x and 18 nm in y, 18.4 nm
corner to corner against 23. The same cut stands in the GDS of the top's routed database before
the ECO, so a rebuild at the same thread count routes it again. Commit 3ba66a2 lists the marker and
moves that gate one site east in the ECO's first pass (its west neighbour abuts it; the sites east
of it hold fillers). A move now acts in the first pass only: the second pass used to shift the cell
again, and two shifts of one site (108 nm, three M1 pitches) bring its pins back to the same place
on the tracks. The entries of T10 and T11, whose moves acted on unrelated cells of the make-built
placement, were taken out. The move itself was run on M2's ECO input database in openroad: the
first pass moved the gate by 54 nm, and the second left it (FLW-0826).

Where core_clk's time goes on M2's layout, at SS in the fast mode (sta, both netlists with
signoff's parasitics; the capture clock path of the setup check at the worst sink's D pin, early
side): the trunk from the pin through two ECO repeaters and a wire buffer to the root mux output
takes 173 ps early (197 ps late); below it, the gated branch to
``u_fifo_read[0].u_reader.u_store.g_entry[5].value[56]$_DFF_P_`` has eight tree levels and the
clock gate, and a branch of the ungated tree (``core_clk_int_regs``) has ten levels of 27 to 51 ps.

M3: make signoff's steps from a clean checkout, to the end
==========================================================

M3 is a fresh clone of commit b6e2927 with an empty build folder, brought to commit 3ba66a2 three
minutes in, while the partition's flow ran; 3ba66a2 changes only the top's ECO inputs (the DRC
list and the move of a listed cell in the first pass only). The steps of ``make signoff`` ran
side by side as in M2: ``make views-port`` at 8 flow threads, then ``make signoff-port``
(``SIGNOFF_JOBS=4``) beside ``make eco-top`` at 12 threads, then ``make signoff-top``
(``SIGNOFF_JOBS=12``, ``--record``) with, beside it, scan-shift, four-state, mode-switch-final and
the pictures one after the other, and flat-timing and clock-tree (each mode in a work folder of
its own) once the run had judged its parasitics, and floorplan-targets after the run's report.

Partition
---------

``make views-port`` took 43 minutes (07:13 to 07:56), and ``make signoff-port`` 16 more:
**SIGNOFF PASS**, 27 passed. Its report's figures equal M2's but for the RTL simulation's run
time, and its record check passed 17 of 17 against ``runs/signoff.csv`` (P5). The partition's
picture came out byte for byte as the committed one.

Top, to the routed database
---------------------------

From 07:56 to 09:28 (92 minutes at 12 threads): synthesis 3 minutes, floorplan 1, placement 15,
the tree step 10, global route 13 (no overflow; runs/excerpts/sqm_top_m3_global_route_congestion.txt), detailed route 45 (0 violations) and the final
report 6. The ECO stage's functional swaps found nothing to swap, and the first pass's hold
lists held the same counts as M1 and M2 (8, 14 and 159 endpoints under 12 ps in shift at SS, TT
and FF; 0 and 116 in the functional mode at TT and FF).

The routing ECO
---------------

The first pass's routing session made the same edits as M2's (25 scan-out repeaters, 2 core_clk
trunk buffers, 162 hold cells at 159 endpoints, 91 partition-input repeaters, 6 flavour swaps)
and moved the listed clock gate 54 nm east (FLW-0819). Its detailed routing stopped 16 minutes in
with DRT-1231 on the same SE pin as M1 and M2, and the session stopped (FLW-0824) with the pin in
``eco_route_access_pins.txt``. make ran the session again from the same routed database: it made
the same edits, took the wires off that pin's net too (FLW-0825, 685 nets against 684), and its
detailed routing went 4,098, 171, 85, 0 markers in 27 minutes (runs/excerpts/sqm_top_m3_eco_route.txt).
This is the first routing session run with commit d61adea's retry and b55d076's marker guard;
both acted as intended.

The second pass's lists held 0, 0 and 9 endpoints under 12 ps in shift at SS, TT and FF, and 0 and
6 in the functional mode at TT and FF. Its routing session added 9 hold cells and 2
partition-input repeaters, made 5 flavour swaps, left the gate where the first pass had put it
(FLW-0826), read +17.9 ps of setup before detailed routing, and routed 377, 16, 8, 0 markers in
27 minutes. make wrote the GDS at 10:56: the ECO stage took 88 minutes.

The top's sign-off run
----------------------

``make signoff-top`` took 47 minutes (10:56 to 11:43), and ``signoff run`` on
``signoff/sqm_top.toml`` gave (runs/excerpts/sqm_top_m3_signoff_verdict.txt):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2069 s
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
   OPEN  size         1 of 2 items passed, 33 s
   SIGNOFF OPEN sqm_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Every check but size passed, DRC among them: the V1.S.2 marker of M2 is gone with the gate's move,
and the deck found no other on the windows it ran on (173 of 861, the same draw as M2's, since
no seed was given; the other 688 windows were not run). record wrote the run's 15 figures to
``runs/signoff.csv`` (``--record``), in place of T12's. The worst slack of its timing sessions, one
mode and corner a session, in ps (worst path: runs/excerpts/sqm_top_m3_worst_setup.txt):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - fast
     - +17.9
     - +195.8
     - +269.7
     - +29.5
     - +18.0
     - +12.0
   * - slow
     - +17.9
     - +195.8
     - +269.7
     - +29.5
     - +18.0
     - +12.0
   * - shift
     - +693.5
     - +822.6
     - +894.6
     - +29.5
     - +18.0
     - +11.2

Other figures of the report: clock-pin slew 53.45 ps at TT (at most 60), IR drop 1.394% (9.76
mV, at most 2.0%), 227.1 mW, utilization 76.7%, 99,717 placed cells, 80,022 by the size check and
85,729 synthesized, 774,387 um of wire; mutants 27 of 30 and 19 of 20 (control); line and branch
coverage 100% (1,041 lines, 476 branches). Setup at SS is 2.3 ps below T12's (+20.2) and 6.0 ps
below M2's (+23.9); hold at FF is within 0.7 ps of both.

The project's own checks
------------------------

.. code-block:: text

   make flat-timing: PASS (each mode at SS and FF)
   flat fast  SS setup WNS       5.2 ps  violating endpoints 0
   flat fast  SS hold  WNS      12.5 ps  violating endpoints 0
   flat fast  FF setup WNS     269.7 ps  violating endpoints 0
   flat fast  FF hold  WNS       1.8 ps  violating endpoints 0
   flat slow  SS setup WNS      17.9 ps  violating endpoints 0
   flat slow  SS hold  WNS      12.5 ps  violating endpoints 0
   flat slow  FF setup WNS     269.7 ps  violating endpoints 0
   flat slow  FF hold  WNS       1.8 ps  violating endpoints 0
   flat shift SS setup WNS     229.1 ps  violating endpoints 0
   flat shift SS hold  WNS      14.8 ps  violating endpoints 0
   flat shift FF setup WNS     652.3 ps  violating endpoints 0
   flat shift FF hold  WNS       1.8 ps  violating endpoints 0
   make clock-tree: FAIL in fast and slow at SS (core_clk insertion 613.1 ps > 560, skew 110.5 ps > 100); PASS in shift
   make scan-shift: SCAN SHIFT PASS: 22/22 chains passed (sqm_port 2/2, sqm_top 20/20)
   make four-state: FOUR STATE PASS: 76 control outputs checked in 1876 cycles, 0 unknown
   make mode-switch-final: MODE SWITCH PASS (10 switches, shortest fifo_wclk pulse 620.6 ps, 275 of 275 frames, 0 lost)
   make floorplan-targets: FLOORPLAN TARGETS PASS (widest channel 12.00 um; SLVT 0.00% and 0.00%); IR TOTAL PASS (0.221% + 1.394% = 1.615%, limit 3.0%)

Flat timing's setup in the fast mode at SS (+5.2 ps) is 12.7 ps below the top's own session
(+17.9 ps), where M2 read +11.9 against +23.9: the flat run times the partitions from their
netlists and parasitics, not their views. It passes, with 5.2 ps to spare. core_clk reaches its
sinks 502.6 to 613.1 ps after the pin at SS (skew 110.5 ps; runs/excerpts/sqm_top_m3_clock_tree.txt),
8 ps later than in M2 and 38 ps later than T12; the rx trees read as M2's (at most 424.4 ps, skew
39.3 ps). Of make signoff's steps only clock-tree failed (exit 2), and the top's verdict is
OPEN; both stand on the pending list. Every other step passed. The layout picture is
runs/sqm_top_routed.png (``make pictures`` in M3's clone); T12's is kept as
runs/sqm_top_t12_routed.png.

A second draw of DRC windows
----------------------------

After the run, the DRC check alone was run again on M3's layout with another draw of windows
(``signoff run signoff/sqm_top.toml -j 8 --only drc --seed 2``, in a folder of its own): PASS, 3 of
3 items, in 1,519 s, again on 173 of the 861 windows. The tool's note says that ``--seed`` draws
other windows; how far the two draws overlap was not read (the window files hold the whole
layout's outline). At most 346 of the 861 windows have been run on this layout, and the rest
have not.

Run M4: the partition, and a top stopped in detailed routing
------------------------------------------------------------

M4 was ``make signoff``'s steps from a clean clone of commit 4bc921f (the specification's new
limits), with ``make views-port`` at 8 flow threads (13:47 to 14:40). The clone was brought to
commit 521572b before the top's first stage and to b9258c2 during the top's floorplan, ahead of its
clock tree. The commits after 4bc921f change no input of the partition's flow, and b9258c2 changes
only ``flow/sqm_top/cts_post.tcl`` against 521572b.

The partition came out as before: ``make signoff-port`` gave **SIGNOFF PASS**, 28 checks passed,
with P5's figures, and the goals check now counts the die area (4,779.4 um\ :sup:`2` against
4,780). ``signoff run signoff/sqm_port.toml --release`` on the same layout, in a folder of its
own, gave **SIGNOFF PASS** as well, 28 passed, in 13 minutes at 4 jobs.

The top's placement came out byte for byte as M3's (``cmp`` of 3_place.odb), so the clock-tree
trials run from M3's placement hold for M4 too. The tree was trial K8 of
runs/core_clk_tree.rst, and global routing ended with no overflow. Detailed routing then went
from 31,230 violations to 15 in eleven rounds and no further: after 50 rounds it still swung
between 15 and 45. Every marker of its report after round 50 lay on a trunk net under the double
width and spacing rule, at the repeaters' via stacks:

.. code-block:: text

   violation type: Rect Only
           srcs: net:core_clk_trunk_net_3
           bbox = (248.4120, 102.1320) - (248.4360, 102.1680) on Layer M4
   violation type: Rect Only
           srcs: net:core_clk_trunk_net_2
           bbox = (151.6800, 101.5570) - (151.7040, 101.5840) on Layer M5
   violation type: Metal Spacing
           srcs: net:core_clk_trunk_net_0
           bbox = (52.7840, 102.3200) - (52.8480, 102.3840) on Layer M6

The wide wire meets each via's enclosure in a shape that is not a rectangle. The run was stopped
there (16:44), and commit c513cf1 keeps the rule's double spacing at the default width. The
partition's results of M4 stand; its top was not finished, and its ECO, sign-off run and own
checks did not run.

Trials T13 and T14: the tree of trial K17 on M4's placement
-------------------------------------------------------------

T13 carried M4's top on from its placement with the scripts of commit c513cf1 (trial K17's tree,
the trunk at double spacing and the default width): ``make final-top`` at 12 threads in M4's
clone, after the tree step's and later results of M4 were moved aside, and with
``rtl/tas_engine.sv`` set back to its earlier date so that make did not synthesize again. That
file gained only assertions after 4bc921f, and the top synthesized from it is the same as M4's
apart from the source lines in its attributes (diff of both 1_2_yosys.v without their ``src``
attributes).

T13's tree step read the heads 8 to 52 ps later than K17 had, the more the further east:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Head, mean flop arrival at SS before balancing
     - K17 (double width)
     - T13 (default width)
     - Difference
   * - column 0 flops
     - 304.1 ps
     - 311.6 ps
     - +7.5 ps
   * - column 1 flops
     - 354.1 ps
     - 377.4 ps
     - +23.3 ps
   * - column 2 flops
     - 430.7 ps
     - 468.7 ps
     - +38.0 ps
   * - column 3 flops
     - 441.4 ps
     - 493.5 ps
     - +52.1 ps
   * - column 3 gates
     - 491.3 ps
     - 543.1 ps
     - +51.8 ps

The estimate gives the trunk at the default width twice the resistance, about 13 ps more on each
97 um segment. The heads then balanced at 538 to 555 ps, the gate outputs reached 581 ps, and T13
was stopped after its tree step (16:53). Commit 775ac4c gives the trunk double width on M6 alone,
where it runs, and double spacing on every layer, so that its via stacks below M6 keep the default
width. T14 is T13 again with that rule.

T14's global route ended with no overflow, and its top-level flops read 519.7 to 590.0 ps at SS on
global-route estimates (core_clk_tree.rst). Its detailed routing had 31,665 violations after the
first round when the machine that ran it was replaced; its databases and logs were lost, and no
later round was read. Commit e77bb99 therefore gives the trunk double spacing at the default width,
a rule that makes no wide shape at a via stack, for the next ``make signoff`` (run M5).

Run M5: make signoff's steps on a new machine
---------------------------------------------

M5 is a fresh clone of commit e77bb99 with an empty build folder, on a machine whose build folder
had been lost, so nothing was taken as built. Its steps ran side by side as in M3: ``make
views-port`` at 8 flow threads, then ``make signoff-port`` (``SIGNOFF_JOBS=4``),
mode-switch-final and mode-switch-timed one after the other beside ``make eco-top`` at 12
threads.

This machine took about 1.6 times as long as M3's: ``make views-port`` ran 79 minutes (17:52 to
19:11), against 43 for M3, and the partition's detailed routing alone about 60 minutes.

Partition
~~~~~~~~~

``make signoff-port`` took 24 minutes: **SIGNOFF PASS**, 28 passed, not applicable frozen,
macros, antenna, rebuilt, levels and faults. Its figures equal those of ``runs/signoff.csv``
(P5), and its record check passed 17 of 17. ``signoff run signoff/sqm_port.toml --release -j 3``
on the same layout, in a folder of its own, gave **SIGNOFF PASS** as well, 28 passed, in 1,998 s.
mode-switch-final passed (275 of 275 frames, shortest fifo_wclk pulse 620.6 ps), and
mode-switch-timed read what M3's partition did: 618.6 ps at the rate mux output at SS and 618.8 ps
at FF, against 620 ps, 275 of 275 frames at both corners; it stays on the pending list.

Top
~~~

Synthesis, floorplan and placement took 22 minutes (19:12 to 19:37), and the placement equals
M4's, since the tree step read the same head figures as T13 to the tenth of a picosecond. The
tree step took 20 minutes and global routing about 25, with no overflow (M2 35.6%, M3 36.3%, M6
24.7%, M7 1.5% of their resources). The core_clk tree read 509.7 to 583.9 ps at the tree step and
521.7 to 599.5 ps after global routing, at SS for the top-level flops (core_clk_tree.rst). The
first round of detailed routing took 38 minutes and left 31,653 violations. Detailed routing then
went 3,878, 2,486, 84, 19, 18, 18 and 0 violations, 92 minutes in all at 30.5 GB, so the trunk
at double spacing and the default width routes clean where M4's double width did not. The final
report took 6 minutes, and the GDS was merged at 22:02.

On the routed top, before the ECO stage, with the flow's extracted parasitics at SS, core_clk
reaches the top-level flops at 480.8 to 577.4 ps, a spread of 96.6 ps (core_clk_tree.rst, M5
routed): the western heads, balanced on the tree step's estimates, now come last. No router V1
corner cut under 23 nm lies on any of its 239,133 instances (clock_gate_pin_cuts.rst).

The ECO stage began at 22:03. Its first pass's hold lists held 172 endpoints under 12 ps in the
functional mode at FF and 3 at TT.

The first pass's routing session added 25 scan-out repeaters, 242 hold cells at 237 endpoints and
95 partition-input repeaters, made 26 setup flavour swaps over seven rounds, routed 875 nets
again (475 new or changed cells) and reached 0 markers in 44 minutes in one session
(clock_gate_pin_cuts.rst). The second pass's hold lists held 0, 0 and 14 endpoints under 12 ps in
shift at SS, TT and FF, and 0 and 11 in the functional mode at TT and FF. Its routing session
read -27.3 ps of setup on loading (M3's second pass: -5.8 ps), added 14 hold cells and 2
partition-input repeaters, made 17 flavour swaps over ten rounds, and routed 69 nets again: 441, 40, 24, 1, 1 and
0 markers in 42 minutes. Both sessions printed a worst setup slack before detailed routing
(-602.8 and -664.5 ps) that their own path reports, printed next, do not show. make wrote the GDS
at 23:44: the ECO stage took 101 minutes. The top's sign-off run and the own checks started then.

M5's own checks on the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the top's sign-off run (``SIGNOFF_JOBS=10``, ``--record``), from 23:44:

.. code-block:: text

   make clock-tree (each mode in a work folder of its own): FAIL in fast and slow at SS, PASS at FF and in shift
     sqm_top fast SS core_clk 20560 sinks: insertion 480.8 .. 582.8 ps, skew 102.0 ps (limits 560 ps, 100 ps)
     sqm_top fast FF core_clk: insertion 303.2 .. 367.4 ps, skew 64.2 ps
     sqm_top rx_fast: at most 424.4 ps, skew 39.3 ps at SS; rx_slow at most 423.4 ps, skew 39.3 ps
     sqm_port core_clk: 184.2 .. 190.6 ps at SS, 102.7 .. 111.1 ps at FF
   make scan-shift: SCAN SHIFT PASS: 22/22 chains passed (sqm_port 2/2, sqm_top 20/20)
   make mode-switch-top: MODE SWITCH TOP PASS, 352 of 352 numbers, none lost or duplicated, shortest fifo_wclk pulse 620.6 ps, 1,468 s
   make flat-timing: PASS in every mode at SS and FF
     fast and slow: SS setup +15.4 ps, hold +12.5 ps; FF setup +270.4 ps, hold +3.0 ps
     shift: SS setup +229.1 ps, hold +15.4 ps; FF setup +652.3 ps, hold +5.1 ps
   make four-state: FOUR STATE PASS: 76 control outputs checked in 1876 cycles, 0 unknown

The latest core_clk sink at SS is a bitmap RAM's clock pin (``u_bitmap[1].u_ram.u_macro/clk``),
which hangs on the nearest free-flop leaf of column 1, the head that comes last once routed
(core_clk_tree.rst); the tree misses 560 ps by 22.8 ps and 100 ps by 2.0 ps
(runs/excerpts/sqm_top_m5_clock_tree.txt). M3 read 613.1 ps and 110.5 ps.

M5's top sign-off run
~~~~~~~~~~~~~~~~~~~~~

``make signoff-top`` (``signoff run signoff/sqm_top.toml -j 10 --record``) ran from 23:44 to 00:50
(runs/excerpts/sqm_top_m5_signoff_verdict.txt):

.. code-block:: text

   SIGNOFF PASS sqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed, DRC among them (the deck on 173 of the die's 861 windows, the same draw as M3's;
the other 688 were not run), and size under the present limit. The worst slack of its timing
sessions, one mode and corner a session, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - fast
     - +15.4
     - +195.6
     - +276.5
     - +15.4
     - +13.0
     - +12.0
   * - slow
     - +15.4
     - +195.6
     - +276.5
     - +15.4
     - +13.0
     - +12.0
   * - shift
     - +671.7
     - +803.8
     - +878.9
     - +15.4
     - +13.0
     - +12.0

Other figures of the report: IR drop 1.393% (9.75 mV, at most 2.0%), 227.2 mW, 85,729 synthesized
cells, 781,460 um of wire, die 80,706 um\ :sup:`2` at an aspect of 2.00. ``--record`` wrote the
top's figures to ``runs/signoff.csv`` in place of M3's. The worst setup and hold paths are in
runs/excerpts/sqm_top_m5_worst_paths.txt, and global route's congestion in
runs/excerpts/sqm_top_m5_global_route_congestion.txt. make floorplan-targets then passed
(FLOORPLAN TARGETS PASS, IR TOTAL PASS), and make pictures wrote runs/sqm_top_routed.png from M5's
layout. So every step of ``make signoff`` ran on M5, and all passed but clock-tree (core_clk 582.8
ps and 102.0 ps at SS) and mode-switch-timed (618.6 ps), both on the pending list. The top's
``--release`` run was not made, for want of time: it takes about as long as the run itself.

Run M6: M5's routed top through the ECO stage with the rebalance
----------------------------------------------------------------

M6 was not a clean build. It took M5's routed top and partition views (commit e77bb99) and ran
``make eco-top`` at 12 threads with the scripts of commit e109aee, whose routing ECO balances the
core_clk heads again in its first pass. The machine was lost during the second pass, with every
database and log of M5 and M6. What was read before that:

- The hold lists ahead of the first pass held 18 and 237 endpoints under 12 ps in shift at TT and
  FF, and 3 and 172 in the functional mode at TT and FF (shift at SS was not read).
- The first pass took five delay cells off the heads, added 242 hold cells, 95 partition-input
  repeaters and 25 scan-out repeaters, made 20 flavour swaps and routed in one session without
  DRT-1231 (4,773, 192, 141, 6, 0 markers; 51 minutes from the session's start to the routed
  database, 52 to its extraction).
- Its line before detailed routing read setup +15.8 ps and hold -127.1 ps. M5's two passes had
  printed -602.8 and -664.5 ps there, figures that their own path reports did not show.
- On its output the top-level flops read 481.9 to 552.5 ps at SS on the flow's parasitics
  (core_clk_tree.rst, run M6).

Since the machine's build folder was lost again, the next run (M7) is a clean build of e109aee.

Run M7: make signoff's steps from a clean checkout of e109aee
-------------------------------------------------------------

M7 is a fresh clone of commit e109aee with an empty build folder on a new machine, whose top
carries the rebalance of the core_clk heads in its routing ECO's first pass. Its steps ran side by
side as in M5: ``make views-port`` at 8 flow threads, then the partition's sign-off run with the
release bars, mode-switch-final and mode-switch-timed beside ``make eco-top`` at 12 threads.
signoff refuses ``--release`` and ``--record`` in one run ("CI and releases compare figures with
the record; write it in a run of your own"), so the partition's run was made with ``--release``
alone, against the record of P5, and the top's is made twice: with ``--record`` first, and then
with ``--release`` against that record. ``make release`` now runs the release bars on both levels.

Partition
~~~~~~~~~

``make views-port`` took 43 minutes (03:36 to 04:19), as on M3's machine.
``make signoff-port SIGNOFF_RECORD=--release`` (``signoff run signoff/sqm_port.toml -j 3
--release``) took 1,319 s: **SIGNOFF PASS**, 28 passed, not applicable frozen, macros, antenna,
rebuilt, levels and faults (runs/excerpts/sqm_port_m7_release_verdict.txt). The record check
passed 17 of 17 against P5's figures, which M7 gives again: setup +57.7 ps, hold +3.1 ps, 12,911
synthesized cells, 69,070 um of wire, 2.68 mW.

mode-switch-final passed: 275 of 275 frames, shortest fifo_wclk pulse 620.6 ps. mode-switch-timed
failed as on M3 and M5 (runs/excerpts/sqm_port_m7_mode_switch_timed.txt): 618.6 ps at the rate mux
output at SS (low pulse) and 618.8 ps at FF (high pulse) against 620 ps, fifo_wclk 609.1 ps at SS
and 620.1 ps at FF, 275 of 275 frames at both corners, no switch pulse shorter than the steady
clock's. It stays on the pending list.

Top through the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-top`` at 12 threads ran from 04:19 to 07:16. Synthesis, floorplan and placement gave
M5's placement again: the tree step's head balancing read the same figures and put the same
delay cells on the heads (9, 10, 7, 9, 3, 5, 3 and 1, runs/excerpts/sqm_top_m7_global_route_congestion.txt).
Global routing left no overflow (M2 35.6%, M3 36.3%, M6 24.7%, M7 1.5%), and detailed routing
went 31,653, then 84, 19, 18, 18 and 0 violations, M5's sequence, ending at 05:55, 51
minutes after it started.

The ECO stage's hold lists, in endpoints under 12 ps (shift SS, TT, FF; functional mode TT, FF):

- ahead of the first pass: 13, 18, 237; 3, 172 (M6's figures);
- ahead of the second pass: 21, 25, 61; 25, 51 (M5's second pass: 0, 0, 14; 0, 11).

The first pass repeated M6 to the figure (runs/excerpts/sqm_top_m7_eco_pass1_clock_heads.txt): five
delay cells off the heads, 242 hold cells at 237 endpoints, 95 partition-input repeaters, 25
scan-out repeaters, 20 flavour swaps, 880 nets routed again, 4,773, 192, 141, 6 and 0 markers in
one session without DRT-1231 (1,916 s in all). On its output the top-level flops read 481.9 to
552.5 ps at SS on the flow's parasitics. The rebalanced heads moved the hold paths: the second
pass's lists are longer than M5's. The second pass added 61 hold cells at 61 endpoints and 2
partition-input repeaters, made 18 flavour swaps over nine rounds, routed 163 nets again and went
675, 40, 26, 1, 1 and 0 markers in one session (2,251 s in all). Its lines on loading and before
detailed routing read setup -25.9 and -606.4 ps and hold -127.2 ps; as in M5, its own path reports
and the sign-off run do not show such paths. The GDS was merged at 07:16: the ECO stage took about 80
minutes (from 05:56).

M7's top sign-off run and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-top SIGNOFF_RECORD=--record`` (``signoff run signoff/sqm_top.toml -j 10 --record``)
ran from 07:17 to 08:01 (2,635 s; runs/excerpts/sqm_top_m7_signoff_verdict.txt):

.. code-block:: text

   SIGNOFF PASS sqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its main figures, which ``--record`` wrote to ``runs/signoff.csv`` in place of M5's: setup +14.6
ps and hold +11.2 ps at worst over every mode and corner, 85,729 synthesized cells, 15,377 um\ :sup:`2`
of cells, 781,482 um of wire, 227.2 mW, die 80,706 um\ :sup:`2` at an aspect of 2.00. The run's
per-mode and per-corner slacks are given below from the release run on the same layout, since
the release run empties the folder. Its release run followed at once (below).

Beside it, on the netlists and parasitics that it wrote, each mode in a work folder of its own:

.. code-block:: text

   make clock-tree: PASS in every mode and corner at both levels (runs/excerpts/sqm_top_m7_clock_tree.txt)
     sqm_top fast and slow SS core_clk 20560 sinks: insertion 481.0 .. 556.8 ps, skew 75.9 ps (limits 560 ps, 100 ps)
     sqm_top fast and slow FF core_clk: insertion 288.1 .. 368.0 ps, skew 79.9 ps
     sqm_top rx_fast: at most 424.4 ps, skew 39.3 ps at SS; rx_slow at most 423.4 ps, skew 39.3 ps
     sqm_port core_clk: 184.2 .. 190.6 ps at SS, 102.7 .. 111.1 ps at FF
   make flat-timing: PASS in every mode at SS and FF (runs/excerpts/sqm_top_m7_flat_timing.txt)
     fast and slow: SS setup +14.6 ps, hold +12.5 ps; FF setup +280.1 ps, hold +3.0 ps
     shift: SS setup +229.1 ps, hold +15.4 ps; FF setup +652.3 ps, hold +5.1 ps
   make scan-shift: SCAN SHIFT PASS: 22/22 chains passed (sqm_port 2/2, sqm_top 20/20), 1,358 s
   make four-state: FOUR STATE PASS: 76 control outputs checked in 1876 cycles, 0 unknown
   make mode-switch-top: MODE SWITCH TOP PASS, 352 of 352 numbers, none lost or duplicated,
     shortest fifo_wclk pulse 620.6 ps on eight ports, 1,524 s

So the core_clk tree meets its limits on a layout that make builds from a clean checkout, with
3.2 ps to spare at SS, and hold stays met at SS and FF in every mode at both levels and flat.

M7's release runs: release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-top SIGNOFF_RECORD=--release`` (``signoff run signoff/sqm_top.toml -j 10
--release``) followed the record run on the same layout, from 08:01 to 08:47 (2,794 s;
runs/excerpts/sqm_top_m7_release_verdict.txt):

.. code-block:: text

   SIGNOFF PASS sqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check passed 18 of 18 against the figures that the run before it recorded. With the
partition's release run (SIGNOFF PASS, 28 passed), both levels pass the release bars on the layouts
that make builds from commit e109aee, which is therefore release 1.0. The worst slack of its timing
sessions, one mode and corner a session, in ps (report.json; the worst paths are in
runs/excerpts/sqm_top_m7_worst_paths.txt):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - fast
     - +14.6
     - +207.9
     - +286.9
     - +15.4
     - +13.0
     - +11.8
   * - slow
     - +14.6
     - +207.9
     - +286.9
     - +15.4
     - +13.0
     - +11.8
   * - shift
     - +690.7
     - +817.9
     - +890.6
     - +15.4
     - +13.0
     - +11.2

Other figures of the report: IR drop 1.393% (9.75 mV, at most 2.0%), 227.2 mW (of which the RAMs'
specified 193.2 mW), DRC on 173 of the die's 861 windows, the other 688 not run. make
floorplan-targets then passed (FLOORPLAN TARGETS PASS, SLVT 0% at both levels, IR TOTAL PASS at
1.614% against 3%), and make pictures wrote runs/sqm_top_routed.png from M7's layout.

So every step of ``make signoff`` ran on M7 from a clean checkout and passed, but
mode-switch-timed, which stays on the pending list. The steps ran side by side by hand, as in M3
and M5, and not as the one ``make signoff`` command, which runs them one after another.
