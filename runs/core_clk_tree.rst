core_clk tree: trunk and column heads (trials K1 to K17 and T13 to T19, runs M4 and M5)
=======================================================================================

Run M3 left core_clk 502.6 to 613.1 ps after the pin at SS, with 110.5 ps of skew, against 560 ps and
100 ps. Its latest sink was a gated flop in column 0 (runs/excerpts/sqm_top_m3_clock_paths.txt, from
``flow/sqm_top/clock_paths.tcl`` on M3's routed top with its SPEF):

.. code-block:: text

     1   21.2   36.0   61.6   90.7 ^ wire12832/Y (BUFx10_ASAP7_75t_L)
     1   16.8   28.4   66.7  157.4 ^ eco_trunk22553/Y (BUFx12f_ASAP7_75t_L)
     2    2.2   22.1   51.6  209.0 ^ _103528_/Y (AO21x2_ASAP7_75t_L)
     2   16.4   35.8   38.1  247.1 ^ clkbuf_0_core_clk_int/Y (BUFx8_ASAP7_75t_L)
     ...
     2   11.8   19.7   43.6  421.8 ^ clkbuf_3_3_1_core_clk_int/Y (BUFx12f_ASAP7_75t_L)
    13   31.8   60.0   53.6  475.4 ^ clkbuf_4_6__f_core_clk_int/Y (BUFx8_ASAP7_75t_L)
     4   23.4   47.2   86.6  562.1 ^ clkbuf_leaf_79_core_clk_int/Y (BUFx8_ASAP7_75t_L)
    15   14.0   35.0   41.4  603.5 ^ u_fifo_read[0]...g_entry[5].u_gate.u_icg_copy9/GCLK (ICGx8DC_ASAP7_75t_R)
                44.1    9.7  613.2 ^ u_fifo_read[0]...g_entry[5].value[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Three things add up there. The root mux sat in the middle of the die, so the 200 um from the west
pin to it took 209 ps. One H-tree grown from that mux reached the die's corners through eight levels
of about 30 ps each, several of them at a fanout of one or two. And the leaf in front of the clock
gates, a BUFx8 driving four gates over 23 fF, took 87 ps, ahead of the gate's own 41 ps.

Structure built
---------------

``flow/sqm_top/clock_trunk.tcl`` (before the tree) and ``flow/sqm_top/cts_post.tcl`` (after it):

- The root mux is fixed on a site beside the west core_clk pin and drives a BUFx16f.
- A trunk of BUFx16f repeaters runs along the band's spine under a rule of double spacing (run
  M4 had double width too, see make_signoff.rst), with one tap per column in the bank's pin channel, about 97 um apart. M7 runs north to
  south in this kit, so the west-to-east trunk is routed on M6 and below. Global routing keeps its
  rule (``route_prep.tcl`` takes the rule off every other clock net).
- Each tap drives two heads: one for the column's free flops (2,360 to 3,519) and one for its clock
  gate copies (28 to 279). The tree builder gets only the head nets and builds a local tree under
  each.
- After the tree, every buffer below a gate head becomes a BUFx12f, and each head gets a chain of
  BUFx4 cells between the trunk and itself, so that the mean arrival at its flops, behind the gates
  for a gate head, meets the latest head's. The west columns therefore carry the delay.
- The partitions' core_clk pins are tapped from the tree as before, at the depth that their own
  insertion calls for, and the RAMs' clock pins hang on the nearest free-flop leaf.

The partition's own core_clk sinks (328) lie within 43 um of its core_clk pin, with a median of
17 um (run M3's routed partition), so they are grouped already, and the partition was left as it
is.

Trials
------

The commit messages of this work call these trials C1 to C17. They are not the clock-tree trials
C1 to C7 of third_full_pass.rst. Each trial ran the tree step alone, from run M3's placement (the same placement that make builds),
at 8 threads. The figures are the tree step's own, on placement parasitics at SS, for the mean
arrival at each head's flops before the heads were balanced.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Trial
     - Structure
     - Free-flop heads
     - Gate heads
     - Latest head
   * - K1
     - trunk, one flop head and one gate head a column, the tree builder's own clustering
     - 302 to 432 ps
     - 304 to 517 ps
     - 517 ps (column 3 gates)
   * - K2
     - as K1, each head split into north and south halves
     - 284 to 538 ps
     - 268 to 580 ps
     - 580 ps
   * - K3
     - as K2, sink clusters of up to 30 within 40 um
     - 249 to 502 ps
     - 268 to 580 ps
     - 580 ps
   * - K4
     - as K1, sink clusters of up to 30 within 40 um
     - 262 to 423 ps
     - 304 to 571 ps
     - 571 ps
   * - K8
     - as K1, every buffer below a gate head a BUFx12f
     - 302 to 432 ps
     - 290 to 483 ps
     - 483 ps

K2 and K3 were worse because each half's tree starts from the centre of its own sinks, some 45 um
from its head, which costs a wire and a buffer more than the one level that the smaller region
saves. In K4 the larger clusters took 10 to 40 ps off the free flops, but the tree builder takes the
gate copies for register sinks too, and it put about 24 of them on each leaf of a gate head, so
column 3's gated flops came 55 ps later. A trial with K4's settings and K1's macro clustering (K5)
gave the same figures to the tenth of a picosecond, which showed that the macro clustering does not
reach the gate copies. A trial with half as many flops a gate copy (8 instead of 16, K7) made 847
copies in place of 507 and took column 3's gated flops to 521 ps, so it was dropped. K6 reran K1 to
its end, once the fixed root mux had been put on a site (K1 stopped there with DPL-0033).

After balancing, K6's heads met at 502 to 519 ps, but the gate outputs still spread from 472 to
558 ps against a free-flop median of 507 ps. K8 took its heads to 471 to 498 ps, and its gate
outputs still reached 555 ps against a median of 481 ps. Its latest sink and its earliest, from
``clock_paths.tcl`` on K8's tree (the tree of run M4, which was built from the same placement with
the same scripts):

.. code-block:: text

    CLOCK PATHS core_clk, placement estimates: 17916 top-level flops, 434.9 to 567.7 ps, spread 132.8 ps
     ...
     2   12.4   19.5   26.6  422.3 ^ clkbuf_5_28__f_core_clk_column_0_gates/Y (BUFx12f_ASAP7_75t_L)
     8   45.7  145.7   91.4  513.7 ^ gate_delay_3/Y (BUFx4_ASAP7_75t_L)
     4    7.5   23.0   51.9  565.6 ^ u_fifo_read[4]...g_entry[8].u_gate.u_icg_copy4/GCLK (ICGx8DC_ASAP7_75t_R)
                23.6    2.0  567.7 ^ u_fifo_read[4]...g_entry[8].value[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The latest sink sat behind a chain that the gate balancing had put in front of nine gates: its last
BUFx4 drove 46 fF and took 91 ps with 146 ps of slew. The next latest were the gates of column 3's
north-east corner, each with 15 flops, whose own delay was 61 ps against 32 to 47 ps for the
lightly loaded ones.

Trials K9 to K16 worked on the leaves, each again from M3's placement:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Trial
     - Change against the one before
     - core_clk at SS, placement estimates
   * - K9
     - late gates moved up their tree to an earlier net within 40 um (161 gates)
     - gate outputs 442 to 602 ps: the nets that took them slowed down; dropped
   * - K10
     - gate balancing replaced by chains in front of early leaf buffers, so that the leaf buffer
       keeps driving its loads
     - 468.9 to 576.9 ps: a leaf buffer of column 3 drove 13 gates over 82 fF
   * - K11, K12
     - gate copies of at most 12 and 8 flops (843 and 847 copies)
     - gate outputs 440 to 530 ps, the latest gates 25 ps earlier
   * - K13
     - K11 with sink clusters of up to 8 within 20 um, so that no leaf of a gate head drives more
       than eight gates
     - gate outputs 426 to 506 ps before the leaves were balanced, 453 to 535 ps after
   * - K14
     - K10 with sink clusters of up to 8 within 20 um, gate copies of 16 flops
     - 437.2 to 553.4 ps: nested chains added up, and gates judged by their net's mean left early
       ones
   * - K15
     - chains only in front of leaf buffers that drive no buffer, each gate balanced on its own, and
       partition pins tapped within 60 um with delay cells at the pin
     - 432.1 to 540.8 ps, spread 108.8 ps
   * - K16
     - K15 with each partition pin tapped through a BUFx8 of its own, so that its wire stays off the
       balanced tree (in K15 two pins hung on the last BUFx4 of a head's chain, and that head's
       flops came 30 ps late)
     - 422.8 to 514.9 ps, spread 92.1 ps
   * - K17
     - K16 with gate copies of at most 12 flops (843 copies)
     - 453.8 to 518.7 ps, spread 64.9 ps

K17 is the structure of commit dd99a5e. The same trial carried on through global routing and its
repairs (no overflow, setup +6.4 ps and hold repaired at the stage's own margins), and there its
top-level flops read 466.1 to 531.8 ps at SS, a spread of 65.8 ps, on global-route estimates
(runs/excerpts/sqm_top_k17_clock_paths.txt). The latest is a free flop of column 3 behind the
trunk's four repeaters, two delay cells and five tree levels, and the earliest a gated flop of
column 1:

.. code-block:: text

    CLOCK PATHS core_clk, global-route estimates: 17916 top-level flops, 466.1 to 531.8 ps, spread 65.8 ps
     2   24.0   29.3   45.4  225.9 ^ core_clk_trunk_3/Y (BUFx16f_ASAP7_75t_L)
     3    2.6   17.6   51.3  277.2 ^ core_clk_column_3_flops_delay_0/Y (BUFx4_ASAP7_75t_L)
     1    2.7   16.8   31.2  308.4 ^ core_clk_column_3_flops_delay_1/Y (BUFx4_ASAP7_75t_L)
     1    1.0    7.3   18.7  327.1 ^ core_clk_head_3_flops/Y (BUFx12f_ASAP7_75t_L)
     ...
     9   32.6   62.6   62.7  527.3 ^ clkbuf_leaf_84_core_clk_column_3_flops/Y (BUFx8_ASAP7_75t_L)
                63.5    4.5  531.8 ^ u_fifo_read[3].u_reader.fifo_rptr_gray[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

K17's trunk was at double width on every layer, which did not route clean (run M4,
make_signoff.rst). At the default width (T13) and at double width on M6 alone (T14) the tree step
read the same figures: its estimates do not see a wider M6. T14 after global routing, on the same
placement, read 519.7 to 590.0 ps for the top's flops at SS, a spread of 70.3 ps, so the spread
held and the insertion rose by the trunk's resistance. The latest head is then column 3's gate
head (543 ps before balancing, against 493 ps for the column's flops): its 463 gate copies lie
along the east edge from the south row to the north row, and one tree from the band's middle
reaches them through one level more than the flops. Splitting that head into a north and a south
half, and a trunk whose lower resistance the estimates see, are the next steps. Neither was tried.

These figures cover the top's own flops. The partitions' flops sit behind their pins' taps, which
aim at the same median less the partition's insertion, and only ``make clock-tree`` on a routed
layout counts them with the rest. K17 was not routed in detail. Run M4 had started from commit
b9258c2, the tree of K8, and stopped in detailed routing (make_signoff.rst). The structure
therefore waits for a routed run.


Run M5's tree, and trials T15 to T18
------------------------------------

Run M5 (make_signoff.rst) builds the top from a clean clone of commit e77bb99, whose trunk has
double spacing at the default width. Its placement came out as M4's: the tree step's head figures
before balancing equal T13's to the tenth of a picosecond. The tree step read, at SS on placement
parasitics (FLW-0835 and FLW-0797 of its log):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Head
     - Mean flop arrival before balancing
     - After
   * - column 0 flops, gates
     - 311.6, 287.3 ps
     - 543.4, 543.6 ps
   * - column 1 flops, gates
     - 377.4, 319.7 ps
     - 554.9, 547.6 ps
   * - column 2 flops, gates
     - 468.7, 428.4 ps
     - 538.2, 548.5 ps
   * - column 3 flops, gates
     - 493.5, 543.1 ps
     - 555.1, 553.8 ps

The gate outputs spread from 500.5 to 580.9 ps before the leaves were balanced and from 517.4 to
580.9 ps after. ``clock_paths.tcl`` on its tree read the top-level flops at 509.7 to 583.9 ps
(spread 74.3 ps) on placement estimates, and on its global route (no overflow) at 521.7 to
599.5 ps (spread 77.8 ps). The latest flop after global routing is a free flop of column 3 behind
the head's three delay cells and a BUFx8 leaf that drives nine flops over 32.6 fF in 62.7 ps:

.. code-block:: text

    CLOCK PATHS core_clk, global-route estimates: 17916 top-level flops, 521.7 to 599.5 ps, spread 77.8 ps
     3   19.6   24.3   27.2   59.3 ^ core_clk_trunk_0/Y (BUFx16f_ASAP7_75t_L)
     3   27.0   30.8   49.1  108.4 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_L)
     1   13.5   21.3   56.1  164.5 ^ core_clk_trunk_2/Y (BUFx16f_ASAP7_75t_L)
     3   27.6   25.4   36.3  200.8 ^ wire12832/Y (BUFx16f_ASAP7_75t_L)
     2   22.2   28.3   56.1  256.8 ^ core_clk_trunk_3/Y (BUFx16f_ASAP7_75t_L)
     1    0.9   14.2   58.6  315.4 ^ core_clk_column_3_flops_delay_0/Y (BUFx4_ASAP7_75t_L)
     ...
     7   24.6   34.0   35.2  532.3 ^ clkbuf_5_21_0_core_clk_column_3_flops/Y (BUFx12f_ASAP7_75t_L)
     9   32.6   62.6   62.7  594.9 ^ clkbuf_leaf_84_core_clk_column_3_flops/Y (BUFx8_ASAP7_75t_L)

``wire12832`` is a repeater that the tree builder's ``-repair_clock_nets`` put in the middle of
trunk net 2 (RSZ-0047, one long wire). The latest gate outputs at the tree step are the store
gates of ``u_fifo_read[3]`` in the die's north-east corner (x 392 to 397 um, y 174 to 195 um) at
578 to 580 ps, five tree levels below the column 3 gate head at (346.6, 100.7) um; the earliest
are column 0's at 523 ps. So the column 3 gate head's own tree, from the band's middle to the
die's corner, sets the latest sink, and the balanced heads follow it.

Four trials from M5's placement (T15 to T18), each the tree step alone at one thread, with M5's scripts but
for the change named:

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Trial
     - Change
     - core_clk at SS, placement estimates
   * - T15
     - BUFx16f added to the tree builder's buffers
     - 524.6 to 596.7 ps: free-flop heads 3 to 15 ps earlier, gate heads unchanged, since every
       buffer below a gate head is sized to BUFx12f afterwards; dropped
   * - T16
     - column 3's gates in a north (294) and a south (169) half, each head at its half's centre
     - gate halves 531.6 and 531.8 ps against 543.1, but column 3's flops 524.9 against 493.5 ps,
       since both half heads' wires hang on trunk net 3; heads balanced at 517.9 to 542.2 ps,
       gate outputs still up to 580.6 ps; stopped at FLW-0787, as no tree net within 60 um came
       early enough for port 7's core_clk pin; dropped
   * - T17
     - buffers that the tree builder put on a trunk net taken off again (``wire12832``)
     - heads within 2.6 ps of M5's (the unbuffered 97 um segment costs what the buffer did);
       column 3's flops balanced 27 ps over the latest head with four delay cells; 508.2 to
       610.2 ps; dropped
   * - T18
     - T17, and 305 leaf buffers later than the median by more than 12 ps sized up to BUFx12f
     - 508.2 to 611.8 ps: the median did not move, so the late sinks' delay lies above the
       leaves; dropped

A fifth trial tried the spine that the list below had left open:

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Trial
     - Change
     - core_clk at SS, placement estimates
   * - T19
     - column 3's gate head drives a spine of BUFx16f repeaters at the gates' mean x (365.5 um),
       one node every 40 um from the band's middle, five nodes, each with a BUFx12f tap whose net
       alone the tree builder gets; each gate hangs on the tap nearest in y
     - column 3's gate head 567.5 ps against 543.1 before balancing, gate outputs up to 652.1 ps,
       535.2 to 652.5 ps: the spine's repeaters and taps add more stages than the smaller trees
       under them save; dropped

None of the five brings the latest sink down. What sets it is the distance from the trunk's last
tap to the far ends of column 3's gate strip, which the tree builder covers in five levels of
about 30 ps each after the head, plus the gate's own delay. M5 was therefore carried on with its
own tree, which misses 560 ps by about 40 ps on global-route estimates.

M5 routed
---------

M5's detailed routing ended with no violation. On its routed top, before the ECO stage, with the
flow's extracted parasitics at SS (runs/excerpts/sqm_top_m5_clock_paths.txt), the top-level flops
read 480.8 to 577.4 ps, a spread of 96.6 ps. The order of the heads has turned round against the
tree step's estimates: the western heads now come last and column 3's gate head first
(``flow/sqm_top/clock_heads.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 19 19

   * - Head
     - Delay cells
     - Mean arrival
     - Least
     - Greatest
   * - column 0 flops, gates
     - 9, 10
     - 546.7, 541.7 ps
     - 509.4, 516.0 ps
     - 566.9, 559.1 ps
   * - column 1 flops, gates
     - 7, 9
     - 547.7, 529.0 ps
     - 528.9, 508.9 ps
     - 577.4, 552.7 ps
   * - column 2 flops, gates
     - 3, 5
     - 522.7, 521.9 ps
     - 499.8, 496.6 ps
     - 544.7, 550.7 ps
   * - column 3 flops, gates
     - 3, 1
     - 526.2, 512.6 ps
     - 514.5, 480.8 ps
     - 549.2, 544.7 ps

The cause is the estimate on which the heads were balanced. The tree step times clock wires at
M5's resistance (``flow/clock_wires.tcl``, 19.3 ohm/um), while the trunk is routed on M6 (11.9
ohm/um in the platform's figures). The trunk's far end therefore came out about 35 ps earlier than
the tree step saw, and the western heads carry about one BUFx4 (26 ps) more than they need. The
latest sink is now a free flop of column 1 behind its head's seven delay cells. Taking one delay
cell off each head whose mean lies more than 20 ps above the earliest head's would, by these
figures, bring the latest sink to about 551 ps and leave the spread near 70 ps. That is a reading
of the table, not a run.

Balancing once the layout is routed, on the parasitics that the routing ECO loads, follows the
routed trunk rather than an estimate. ``flow/sqm_top/clock_rebalance.tcl`` does that, and the
routing ECO's first pass calls it ahead of its hold edits (step 1d of ``eco_route.tcl``,
``ECO_CLOCK_REBALANCE=1``); the second pass's hold lists then take up the hold paths that the
earlier clocks change. Each head whose mean slow arrival lies more than half a delay cell above the
earliest head's loses that many cells from the head's end of its chain, at the chain cells' median
delay, and every load of a removed cell's output, the partition taps on it too, moves to the net
before it.

It has run only outside the flow so far: on M5's first ECO pass output (commit e77bb99, its routed
database and the flow's parasitics at SS), in a session of its own with no routing afterwards, so
the five head inputs that it moved kept their old wire parasitics:

.. code-block:: text

   Clock rebalance: core_clk_column_0_flops mean 548.5 ps, earliest head 511.7 ps, 1 of 9 delay cells off (step 26.2 ps)
   Clock rebalance: core_clk_column_0_gates mean 542.5 ps, earliest head 511.7 ps, 1 of 10 delay cells off (step 26.2 ps)
   Clock rebalance: core_clk_column_1_flops mean 549.2 ps, earliest head 511.7 ps, 1 of 7 delay cells off (step 26.2 ps)
   Clock rebalance: core_clk_column_1_gates mean 530.0 ps, earliest head 511.7 ps, 1 of 9 delay cells off (step 26.2 ps)
   Clock rebalance: core_clk_column_2_flops mean 523.7 ps, earliest head 511.7 ps, 0 of 3 delay cells off (step 26.2 ps)
   Clock rebalance: core_clk_column_2_gates mean 522.8 ps, earliest head 511.7 ps, 0 of 5 delay cells off (step 26.2 ps)
   Clock rebalance: core_clk_column_3_flops mean 527.2 ps, earliest head 511.7 ps, 1 of 3 delay cells off (step 26.2 ps)
   Clock rebalance: core_clk_column_3_gates mean 511.7 ps, earliest head 511.7 ps, 0 of 1 delay cells off (step 26.2 ps)

After it, the heads' flops read 481.7 to 551.6 ps at SS (means 500.5 to 523.7 ps), a spread of
69.9 ps, against 480.8 to 577.4 ps before. Those are the flow's parasitics, not the sign-off's, and
the top's flops only: the partitions' sinks and the sign-off corners wait for a run of the ECO
stage with the step, which M5 did not have (its ECO stage ran with e77bb99's scripts).

Run M6: the rebalance inside the ECO stage
------------------------------------------

Run M6 carried M5's routed top (the clean build of commit e77bb99) through the ECO stage of commit
e109aee, whose first routing pass balances the heads again (``ECO_CLOCK_REBALANCE=1``). The
machine was lost during the ECO stage's second pass, and its logs with it. The figures below were
read from the first pass's log and from ``flow/sqm_top/clock_heads.tcl`` on the first pass's
output before the loss; the second pass, the GDS, the sign-off run and ``make clock-tree`` were not
reached.

The first pass took five delay cells off, one each at column 0's flop and gate heads, column 1's
flop and gate heads and column 3's flop head (step 26.2 ps), the same five as the run outside the
flow above. It then added 242 hold cells at 237 endpoints, 95 partition-input repeaters and 25
scan-out repeaters, made 20 setup flavour swaps, and routed in one session without DRT-1231:
4,773, 192, 141, 6 and 0 markers. Before detailed routing its log read a worst setup slack of
+15.8 ps and a worst hold slack of -127.1 ps, which the pass's hold cells then take up.

On the first pass's routed and extracted output, at SS with the flow's parasitics
(``clock_heads.tcl``, the functional mode's constraints, the partitions' slow view):

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 19 19

   * - Head
     - Delay cells
     - Mean arrival
     - Least
     - Greatest
   * - column 0 flops, gates
     - 8, 9
     - 522.5, 516.6 ps
     - 485.0, 490.8 ps
     - 542.6, 533.6 ps
   * - column 1 flops, gates
     - 6, 8
     - 523.1, 503.8 ps
     - 504.5, 483.6 ps
     - 552.5, 527.5 ps
   * - column 2 flops, gates
     - 3, 5
     - 523.9, 523.6 ps
     - 500.9, 498.3 ps
     - 545.9, 552.3 ps
   * - column 3 flops, gates
     - 2, 1
     - 501.5, 511.8 ps
     - 489.7, 481.9 ps
     - 524.8, 542.5 ps

So the top-level flops span 481.9 to 552.5 ps, a spread of 70.6 ps, against 480.8 to 577.4 ps on
M5's routed layout before its ECO stage: the latest flop came 24.9 ps earlier. These are the
flow's parasitics and the top's own flops only. In M5 the sign-off extraction's latest sink was a
bitmap RAM's clock pin 5.4 ps after the latest flop on the flow's figures; the same offset on M6
would put it near 558 ps, within 560 ps by about 2 ps. That is a reading of the two runs, not a
check: ``make clock-tree`` on a routed layout with the rebalance decides it (run M7,
make_signoff.rst).

Run M7: the tree signed off
---------------------------

Run M7 (make_signoff.rst) builds the top from a clean clone of commit e109aee: M5's tree, balanced
at the tree step, and the routing ECO's first pass balancing the heads again on its loaded
parasitics. Its tree step and first pass read M5's and M6's figures to the tenth of a picosecond.
After the whole ECO stage, on the final database at SS with the flow's parasitics
(runs/excerpts/sqm_top_m7_clock_paths.txt), the top-level flops read 481.0 to 551.6 ps, a spread
of 70.7 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 19 19

   * - Head
     - Delay cells
     - Mean arrival
     - Least
     - Greatest
   * - column 0 flops, gates
     - 8, 9
     - 521.7, 515.9 ps
     - 484.2, 490.0 ps
     - 541.8, 533.0 ps
   * - column 1 flops, gates
     - 6, 8
     - 522.2, 503.4 ps
     - 503.6, 483.1 ps
     - 551.6, 527.1 ps
   * - column 2 flops, gates
     - 3, 5
     - 523.1, 522.7 ps
     - 500.1, 497.4 ps
     - 545.1, 551.4 ps
   * - column 3 flops, gates
     - 2, 1
     - 500.6, 510.9 ps
     - 488.8, 481.0 ps
     - 523.9, 541.6 ps

The latest flop is now ``u_tas[1].u_engine.read_ts[33]`` behind column 1's flop head, whose chain
holds six delay cells where M5's held seven. Its clock path, as the tool printed it:

.. code-block:: text

     3   20.7   26.7   41.2   98.3 ^ core_clk_trunk_1/Y (BUFx16f_ASAP7_75t_L)
     1    0.7   13.6   55.6  153.9 ^ core_clk_column_1_flops_delay_0/Y (BUFx4_ASAP7_75t_L)
     ...    (four more delay cells of about 26.2 ps each)
     3    4.3   21.5   31.8  291.0 ^ core_clk_column_1_flops_delay_5/Y (BUFx4_ASAP7_75t_L)
     1    0.9    7.4   19.9  310.9 ^ core_clk_head_1_flops/Y (BUFx12f_ASAP7_75t_L)
     2   17.2   37.7   33.4  344.3 ^ clkbuf_0_core_clk_column_1_flops/Y (BUFx8_ASAP7_75t_L)
     2   10.6   19.3   35.1  379.5 ^ clkbuf_1_1_0_core_clk_column_1_flops/Y (BUFx12f_ASAP7_75t_L)
     4   18.8   28.2   25.1  404.6 ^ clkbuf_2_2_0_core_clk_column_1_flops/Y (BUFx12f_ASAP7_75t_L)
     2    8.2   16.9   42.9  447.4 ^ clkbuf_4_9_0_core_clk_column_1_flops/Y (BUFx12f_ASAP7_75t_L)
    14   19.1   40.2   41.0  488.4 ^ clkbuf_5_19__f_core_clk_column_1_flops/Y (BUFx8_ASAP7_75t_L)
     9   31.5   60.7   59.1  547.5 ^ clkbuf_leaf_169_core_clk_column_1_flops/Y (BUFx8_ASAP7_75t_L)
                61.4    4.1  551.6 ^ u_tas[1].u_engine.read_ts[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The earliest flop is the same as M5's (``u_fifo_read[7].u_reader.u_store.g_entry[1].value[31]``,
behind column 3's gate head and its clock gate), at 481.0 ps against M5's 480.8 ps, along the
same stages.

``make clock-tree`` on the netlist and parasitics of M7's sign-off run
(runs/excerpts/sqm_top_m7_clock_tree.txt) reads every sink, the partitions' flops and the RAM
clock pins among them, and passes in every mode at SS and FF:

.. code-block:: text

   clock sqm_top fast  SS core_clk    20560 sinks (partition flops 2624, top flops 17916, RAM clock pins 20)
     insertion 481.0 .. 556.8 ps (early 410.6 ps), skew 75.9 ps
     latest   u_bitmap[1].u_ram.u_macro/clk
   clock sqm_top fast  FF core_clk    20560 sinks (partition flops 2624, top flops 17916, RAM clock pins 20)
     insertion 288.1 .. 368.0 ps (early 248.2 ps), skew 79.9 ps

The slow mode reads the same figures, and shift times scan_clk in core_clk's place (524.4 to
984.2 ps at SS, which the check does not limit). So core_clk meets 560 ps by 3.2 ps and 100 ps by
24.1 ps at SS, against M5's 582.8 ps and 102.0 ps and M3's 613.1 ps and 110.5 ps. The latest sink
is still the bitmap RAM's clock pin on column 1's nearest free-flop leaf, 5.2 ps after the latest
flop; the margin to 560 ps is small, and a change that moves column 1's leaves can take it away.
rx stays within its limits: at most 424.4 ps with 39.3 ps of skew at SS.
