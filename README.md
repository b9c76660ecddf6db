# Piddock-SQM

Piddock-SQM is the sequence-number merger of a lossless mirror aggregator. It takes the A and B
capture paths of four sequenced feeds on eight 25GBASE-R or 10GBASE-R ports and sends one 128-bit
stream at 937.5 MHz in which every sequence number appears once, in arrival-time order. It is built
in ASAP7 as eight copies of one hardened port partition (`sqm_port`: FCS check, parser, frame writer,
counters, descriptor FIFO) and a top (`sqm_top`: 16 frame FIFO macros, 4 bitmap banks, the
test-and-set engines, the timestamp merge, the read spine, the egress and the APB registers).

<img src="runs/sqm_top_routed.png" alt="sqm_top routed (run M7)" width="600">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in [doc/integration.rst](doc/integration.rst). Runs, their
records and report excerpts are in [runs/](runs/).

## Status

Release 1.0 is signed off. Release 1.1, which adds the feed-order timeout (FEED_HOLD) as a functional
ECO on release 1.0's routed top, has its specification, RTL, model and bench, and its ECO flow has
placed, clocked and routed it to the end with no marker (run E7, commit d242961). E7's sign-off run
fails on timing, slew and its [frozen] exception list, so release 1.1 is **not signed off** (below,
and runs/release_1_1.rst).

### Release 1.0

**Release 1.0 is commit e109aee, built by run M7** (`make signoff`'s steps from a clean checkout,
runs/make_signoff.rst). Both levels pass `signoff run --release`: sqm_port **SIGNOFF PASS**, 28
checks, and sqm_top **SIGNOFF PASS**, 30 checks, each against its recorded figures (the top's
recorded by the run before its release run, since signoff refuses `--record` in a release run). Of
the project's own checks on M7 all pass but one, which stands on the pending list:
`mode-switch-timed` (618.6 ps against 620 ps). The records and excerpts of M7 were committed after
e109aee. Since then the Makefile pins each level's thread count (the partition at 8 and the top at
12, as M7 ran them), so that `make signoff` rebuilds release 1.0's layouts as released; a clean build
at those counts gave M7's figures again. `make signoff` still builds and signs off release 1.0.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| sign-off verdict, sqm_port | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 checks | run M7, e109aee |
| setup slack, sqm_port (SS, fast/slow/shift) | 0 or more | +57.7 ps in every mode | run M7 (as P5), e109aee |
| hold slack, sqm_port (FF, SS) | 0 or more | +3.1 ps (FF), +12.7 ps (SS) | run M7 (as P5), e109aee |
| IR drop, sqm_port | at most 1.0% | 0.22% (1.55 mV) | run M7 (as P5), e109aee |
| partition utilization, die area | 58%; at most 4,780 um² | 58.6%; 4,779.4 um² (85.104 x 56.160 um) | run M7, e109aee |
| SLVT share, both levels | at most 28% | 0% and 0% | make floorplan-targets on M7, e109aee |
| cells, sqm_port (specification's limit 26,000) | 19,000 (estimate) | 12,911 synthesized | run M7, e109aee |
| cells, sqm_top (specification's limit 172,000) | 17,000 (estimate) | 85,729 synthesized | run M7, e109aee |
| top die area and aspect | at most 80,706 um², 1.99 to 2.01 | 80,706 um², 2.00 (401.76 x 200.88 um) | run M7, e109aee |
| sign-off verdict, sqm_top | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks; 29 with `--record` | run M7, e109aee |
| setup slack, sqm_top (SS: fast, slow, shift) | 0 or more | +14.6, +14.6, +690.7 ps (estimate: RAM views typical only) | run M7, e109aee |
| hold slack, sqm_top (SS, TT, FF; worst mode) | 0 or more | +15.4, +13.0, +11.2 ps (estimate) | run M7, e109aee |
| flat timing across the hierarchy (SS, FF) | 0 or more | setup +14.6 ps, hold +3.0 ps (estimate) | make flat-timing on M7, e109aee |
| IR drop, sqm_top; summed | 2.0%; 3% | 1.39%; 1.614% (estimate: 5 and 4 mW per RAM as specified) | run M7, e109aee |
| power, sqm_top | (reported) | 227.2 mW (estimate: the RAMs' specified power) | run M7, e109aee |
| DRC and LVS, sqm_top | none | none on 173 of 861 windows; LVS clean | run M7, e109aee |
| core_clk insertion and skew at SS, every sink | 560 ps, 100 ps | 481.0 to 556.8 ps, 75.9 ps (FF 288.1 to 368.0 ps, 79.9 ps) | make clock-tree on M7, e109aee |
| rx insertion and skew through the mux | 500 ps, 100 ps | at most 424.4 ps, 39.3 ps | make clock-tree on M7, e109aee |
| egress throughput, test-and-set rate | 1.0 word, 0.5 a cycle | 1.0, 0.5 | run M7, e109aee |
| verdict latency after the descriptor's pop | at most 7 cycles | 5 cycles for every verdict of the bench | make assertions, 5ec9714 |
| mode switch, routed partition, zero delay | 620 ps, no frame lost | 620.6 ps, 275 of 275 frames | make mode-switch-final on M7, e109aee |
| mode switch, routed partition with SDF (SS, FF) | 620 ps, no frame lost | 618.6 ps and 618.8 ps at the mux output (open), 275 of 275 frames | make mode-switch-timed on M7, e109aee |
| mode switch, whole top, zero delay | none lost, in order | 352 of 352 numbers once and in order, 620.6 ps | make mode-switch-top on M7, e109aee |
| mode switch, whole top, on a bad input | fails | a broken egress bit fails it (48 of 96 lost, 48 duplicated) | make mode-switch-top-count-bad on M5, e77bb99 |
| scan shift, four-state | every chain; all outputs known | 22 of 22; 76 of 76 | run M7, e109aee |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 28/30 and 15/20 (sqm_port), 27/30 and 19/20 (sqm_top) | `make function`, 5ec9714 |

Figures marked as estimates rest on the RAMs' typical-only Liberty views, which the sign-off
timing derates, or on the RAMs' specified power.

### Release 1.1 (not signed off)

The feed-order timeout of doc/plan.rst (sections Feed-order timeout, Late test, FEED_HOLD windows,
Loss per event) removes release 1.0's limitation K1. Its RTL is the patch eco/rtl_feed_timeout.patch
on release 1.0's rtl/ (tas_engine with tas_pop_select, fifo_read, merge_tree, apb_regs, and their
wiring in sqm_top). The partition's RTL and layout do not change.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| FEED_HOLD windows and reset values | in the window | 466 to 512 cycles (FAST), 1,158 to 1,297 (SLOW); reset 496 and 1,232 | doc/plan.rst, confirmed by the feed_timeout runs, ddbbe81 |
| loss per event, other port at line rate with 64-byte frames | as stated | none at the reset values and at the window tops; 2 frames at 550 (FAST) and 1,390 (SLOW) | feed_timeout runs, ddbbe81 |
| bench on release 1.1's RTL | every run passes | 12 of 12 runs (33 items); the stopped-clock cases fail on release 1.0's RTL (`make feed-timeout-on-1-0`) | `signoff run --only ...,bench` on 124e3b7 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 27/30 and 19/20 (default draw, on 124e3b7's RTL and bench); 26/30 and 18/20 (`--seed 2`, on ddbbe81's RTL) | 124e3b7 |
| model of the feed order | no error; a broken rule fails | 601,888 states, no error; four broken copies fail | `make model`, e8ef681 |
| whole-top stopped-clock run, zero delay | the other port's numbers all leave | 184 of 184 on release 1.1's RTL; release 1.0's netlist loses 98 (fails, as it must) | `make stopped-clock-top-rtl`, `stopped-clock-top-1-0`, 25687ae |
| netlist patch proved against the new synthesis | equal | proved; fails on one swapped gate | `make eco-patch`, `eco-patch-bad`, e0e1dde |
| cells added, removed, resized, moved; nets routed again | moved: none outside the exceptions | 4,924 logic cells added (530 flops, 131 hold cells), 965 removed by the patch and 4,616 fill under new cells; 367 of release 1.0's logic cells resized, 44 of them moved, no other moved (and 1,651 fill cells put back with another fill master); every net laid again (7,065 with changed pins) | run E7, d242961 |
| core_clk at SS and FF with the new flops (placed, estimated parasitics) | 560 ps, 100 ps | SS 481.0 to 556.8 ps, new flops 481.7 to 534.0 ps; FF 289.0 to 368.0 ps, new flops 284.9 to 329.2 ps | clock gate of run E6, 124e3b7 |
| sign-off verdict, sqm_port | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 checks | M7's partition, 9fda9dd |
| setup slack of the ECO top | 0 or more | before detailed routing at SS: +0.3 ps with 222 new flops sized to x3 on the incremental global route's estimates (a session stopped there), then -166.5 ps at 83 endpoints on E7's fresh global route of every net (E6 -46.2, E5 -102.6, E4 -126.2 ps); no routed figure | E6's placement, d242961 (run E7) |
| detailed routing of the ECO top | no marker | 0 markers after 13 passes (54.5 min at 12 threads); E6 had stopped after 21 passes at 893, mostly M6 shorts | run E7, d242961 |
| sign-off verdict, sqm_top_eco | SIGNOFF PASS | FAIL: setup -694.3 ps at SS (3,259 endpoints) and hold -74.9 ps at FF (67), 797 slew and 8 capacitance pins over, all from a cloned core reset gate on 84 loads and the late-test hold; [frozen] named unchanged cells (passes with the list cut down, `--only lock,frozen`, cdb66f5); equiv, lvs, crossings, power, bench, coverage pass | run E7, 782a51f |
| own checks on the ECO netlist (zero delay) | pass | stopped-clock-top 184 of 184 numbers, FEED_TIMEOUTS[0] = 1; four-state pass; scan-shift and mode-switch-top not finished; flat-timing, clock-tree, floorplan-targets not run | run E7 |

Runs E2 to E4 each missed setup before detailed routing, and each miss led to the next change: the
patch's reuse of release 1.0's logic by function (E2), the feed counter's hold condition registered
(E3), G loaded from the registered grant (E4), new gates placed nearer their pins (E5), the pop
decision picked by the compare and the reset kept off the merge-hold logic (E6), new flops with far
loads sized up (E7). E5's sessions of detailed routing over release 1.0's wires each stopped on
DRT-1231, so from E6 on every wire is laid again. E6's incremental global route put the new nets on
M6, where detailed routing did not converge, so E7 routes every net globally again with release
1.0's settings (runs/release_1_1.rst).

## What is closed and what is open

Closed: the specification, the protocol models, the RTL (frozen at ac5438c, with two fixes that
failing tests called for and, later, assertions only), the testbench with full line and branch
coverage at both levels, both levels from RTL to GDS with SIGNOFF PASS and the release bars (run
M7), the top's timing in every mode and corner, the core_clk tree within 560 ps and 100 ps at SS
(the trunk with one tap a column, its heads balanced again on the routed parasitics in the routing
ECO's first pass; runs/core_clk_tree.rst), DRC on the windows drawn, LVS and IR drop, flat timing,
the scan, four-state and zero-delay mode-switch simulations, the whole top's mode-switch simulation
and its counting on a bad input, the latency assertions, and `make handoff` (run on M7's databases, runs/handoff_m7.rst).

Open (`signoff/pending` and the records):

- The rate mux output with delays annotated (`mode-switch-timed`): 618.6 ps at SS and 618.8 ps at
  FF against 620 ps, on every FAST cycle, because the clock path's rising and falling delays
  differ, by +2.0 ps at SS and -1.8 ps at FF. The signs differ, so no one cell swap mends both
  corners, and it waits for a re-layout of the partition's clock path. No switch makes a pulse
  shorter than the steady clock's, and no frame is lost.
- core_clk meets 560 ps at SS by 3.2 ps only; the latest sink is a bitmap RAM's clock pin on
  column 1's nearest leaf.
- The sign-off DRC deck ran on 173 of the top's 861 windows, the draw that signoff makes; the
  other 688 were not run.
- The routing ECO's two passes print a worst setup and hold slack before detailed routing (M7:
  -606.4 ps and -127.2 ps in the second pass) that their own path reports and the sign-off run do
  not show; where those figures come from was not found.
- The DRT-1231 stop of the routing ECO's first pass (M1 to M3) did not come back in M5, M6 or M7;
  its cause in the router was not found, and the flow still allows up to three routing sessions.
- The partition is about two thirds of the requirements' 19,000 cells even at the largest
  descriptor depth, and the top five times its 17,000 (doc/plan.rst, Cell counts and outline).
- Release 1.0 has no feed-order timeout, so a port whose PCS clock stops without a reset stalls its
  feed's other port (doc/design_review.rst, K1). Release 1.1 closes it in the RTL, the model and the
  bench, but its ECO layout is open: runs E1 to E6 placed and clocked it within the limits, with no
  release 1.0 cell moved outside the exceptions, and E7 routed it to the end with no marker (E5:
  DRT-1231 in each of three sessions; E6: 893 markers, mostly M6 shorts, after 21 passes, stopped).
  E7's sign-off run fails: the setup repair cloned the core reset's OR gate onto 84 loads (158 fF,
  1.3 ns of slew), which the stage's own timing, reading release 1.0's extraction, did not see
  (setup -694.3 ps at SS, 797 slew pins over), and the late test's check_disabled to
  resolve_order_late misses hold by 74.9 ps at FF. The next run estimates every net's parasitics
  from the global route before repairing, without gate cloning, and then needs a sign-off run,
  its record and release runs, and the own checks that read its extraction (flat-timing,
  clock-tree, floorplan-targets).
- signoff/sqm_top_eco.frozen.toml holds E7's exceptions as sign-off's placement keep counts them: the
  965 cells that the patch removed and the 44 resized cells that legalization moved. The 323 cells
  resized in place and the fill are not named, since the keep does not count them and refuses an
  exception that matches no change (E7's sign-off run failed [frozen] on the first list, which named
  them); `make eco11-frozen` writes the list.
- Six mutants of the `--seed 2` draw survive the release 1.1 bench: an equivalent one in the feed
  order's compare, two the interface makes unreachable (a counter select, the word delay's reset),
  a fill that starts two cycles early into a bank that ends the same, and two that only a timed or
  scan netlist run could show (a scan clock mux and a rate mux's slow clock). A hand-made mutant that
  drops the "nothing in the pipeline" term of the feed count is caught by no test, since it shows only
  with a limit of about 5 cycles.
- After a timeout, a returning port's frame with the same timestamp as the last granted one leaves after
  it even when its port is lower (doc/interface.rst, Egress); the bench has no case that hits it.

## Tools

The project needs the installed `signoff` command (version 1.6 or later), which is the design's
sign-off: only SIGNOFF PASS from it counts as signed off. The flow uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13 and KLayout, as installed. `make model` also needs the Debian package `rumur`.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff lock`, then `signoff run --only lock,design,bench,coverage,mutants` on both levels
and on release 1.1's top (signoff/sqm_top_eco.toml, on the patched copy of the sources),
the CI flow (synthesis and global placement of `sqm_port`, failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early`
on both levels, the floorplan and scan check, together with its run on a bad input, and the
routing ECO's reading of the router's marker report on a clean report and three bad ones. From a
clean checkout with 6 jobs and an empty HOME, it took 1,927 s on commit d242961, with an ECO
routing run of 12 threads beside it (1,660 s on a255792, before release 1.1's top was added).

Sign-off, outside CI (hours):

    make signoff

It builds both levels from a clean checkout to GDS through the ECO stage, runs `signoff run` on the
partition and then the top, and then the project's own checks: `flat-timing`, `clock-tree`,
`floorplan-targets`, `scan-shift`, `four-state`, `mode-switch-final`, `mode-switch-timed` and
`mode-switch-top`. Each own check has a `-bad` target that must fail on a planted fault. Run M3
ran the steps of that time side by side from a clean checkout in 4 h 30 min, and run M7 in 5 h
11 min with both release runs (the partition's flow at 8 threads, the top's at 12;
runs/make_signoff.rst). `make release` then runs `signoff run --release` on both built levels;
a change that moves the figures is recorded (`SIGNOFF_RECORD=--record`) and committed first.

Release 1.1, after `make signoff` (it starts from release 1.0's final top and its sign-off
extraction):

    make signoff-eco

It patches and synthesizes the RTL, patches release 1.0's routed top (`eco-patch`), places, clocks,
routes and streams the ECO (`eco-top-11`), runs `signoff run signoff/sqm_top_eco.toml` and then the
own checks on the ECO top, the whole-top stopped-clock run on the ECO netlist, and the same run on
release 1.0's netlist, which must fail. `make release-eco` runs the release bars on the partition and
the ECO top.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench through `signoff` on both levels |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make final-port`, `make final-top` | the flow to GDS |
| `make eco-port`, `make eco-top` | the ECO stage on the routed database, and its GDS (the top's adds two passes of the routing ECO: hold lists per mode and corner on Liberty with the clock gates' arcs as sign-off reads them, repeaters, hold cells, slew repair, setup flavours, the cells and nets at listed DRC markers) |
| `make views-port` | the partition's LEF and Liberty, one session a corner |
| `make handoff` | the hand-off to chip integration in build/handoff: GDS, LEF, netlist and SPEF of both levels, each mode's SDC written stand-alone and read back on the views (`handoff-sdc-bad` shows that reading fail on three broken copies), the Liberty of both levels, each clock's insertion tables and a manifest; `HANDOFF_RUN` names the run, `HANDOFF_PORT_ECO`, `HANDOFF_TOP_ECO` and `HANDOFF_PORT_VIEWS` the databases |
| `make pictures` | the layout pictures of both routed levels in runs/ |
| `make mode-switch` | the rate-switch netlist simulation on the partition, zero delay |
| `make mode-switch-timed` | the same on the routed partition with its SDF at SS and FF |
| `make mode-switch-top` | ten rate switches of all eight ports on the top's netlist with eight partition netlists, zero delay (about 21 minutes) |
| `make mode-switch-top-bad`, `make mode-switch-top-count-bad` | the same bench on a broken rate mux, and on a top netlist whose egress drops a sequence number bit, each of which must fail |
| `make eco-source` | the copies of rtl/, tb/ and model/ with the release 1.1 patches in build/eco/src |
| `make eco-synth`, `make eco-patch`, `make eco-patch-bad` | synthesis of the patched RTL, the patch of release 1.0's routed top with its proof, and the proof failing on a broken patch |
| `make eco-top-11`, `make eco11-place-bad` | the ECO's placement, clock gate, routing and GDS; the placement stage failing on a moved release 1.0 cell |
| `make picture-eco` | the layout picture of the routed ECO top in runs/ |
| `make stopped-clock-top`, `make stopped-clock-top-1-0`, `make stopped-clock-top-rtl` | the whole-top stopped-clock run on the ECO netlist, on release 1.0's netlist (must fail) and on the RTL |
| `make feed-timeout-on-1-0` | the feed_timeout cases on release 1.0's RTL, where the stopped-clock cases must fail |
| `make model-feed-timeout`, `make model-feed-timeout-bad` | the feed-order model, and its broken copies that must fail |
| `make assertions`, `make assertions-bad` | the test-and-set engine's latency assertions with their figures, and each on a planted fault |

`build/` holds every generated file and is never committed.
