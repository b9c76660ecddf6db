# Piddock-SQM

Piddock-SQM is the sequence-number merger of a lossless mirror aggregator. It takes the A and B
capture paths of four sequenced feeds on eight 25GBASE-R or 10GBASE-R ports and sends one 128-bit
stream at 937.5 MHz in which every sequence number appears once, in arrival-time order. It is built
in ASAP7 as eight copies of one hardened port partition (`sqm_port`: FCS check, parser, frame writer,
counters, descriptor FIFO) and a top (`sqm_top`: 16 frame FIFO macros, 4 bitmap banks, the
test-and-set engines, the timestamp merge, the read spine, the egress and the APB registers).

<img src="runs/sqm_top_routed.png" alt="sqm_top routed (run M5)" width="600">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in [doc/integration.rst](doc/integration.rst). Runs, their
records and report excerpts are in [runs/](runs/).

## Status

The partition is signed off: `signoff run signoff/sqm_port.toml --release` gives **SIGNOFF PASS**
(28 checks, the record's 17 figures within 2% of run P5's) on run M7, a clean checkout of commit
e109aee, as it did on M5 (e77bb99). The top is
signed off too: `signoff run signoff/sqm_top.toml` gives **SIGNOFF PASS**, 29 checks, on run M5
(commit e77bb99, `make signoff`'s steps from a clean checkout). Of the project's own checks on M5,
all pass but two, which stand on the pending list: `clock-tree` (core_clk 480.8 to 582.8 ps with
102.0 ps of skew at SS, against 560 ps and 100 ps) and `mode-switch-timed` (618.6 ps against 620
ps). Release 1.0 has not been made: `signoff run --release` has passed on the partition, but has
not been run on the top, and the clock-tree miss stays open. The routing ECO's head rebalancing
(commit f493f18), which came after M5, has not been run in the flow yet.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| sign-off verdict, sqm_port | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 checks | run M7, e109aee |
| setup slack, sqm_port (SS, fast/slow/shift) | 0 or more | +57.7 ps in every mode | run M7 (as P5), e109aee |
| hold slack, sqm_port (FF, SS) | 0 or more | +3.1 ps (FF), +12.7 ps (SS) | run M5 (as P5), e77bb99; M7 +3.1 ps |
| IR drop, sqm_port | at most 1.0% | 0.22% (1.55 mV) | run P5, a0e10d0 |
| partition utilization, die area | 58%; at most 4,780 um² | 58.6%; 4,779.4 um² (85.104 x 56.160 um) | run M5, e77bb99 |
| SLVT share, both levels | at most 28% | 0% and 0% | run M5, e77bb99 |
| cells, sqm_port (specification's limit 26,000) | 19,000 (estimate) | 12,911 synthesized | run M5, e77bb99 |
| cells, sqm_top (specification's limit 172,000) | 17,000 (estimate) | 85,729 synthesized, 80,022 by the size check | run M5, e77bb99 |
| top die area and aspect | at most 80,706 um², 1.99 to 2.01 | 80,705.5 um², 2.000 (401.76 x 200.88 um) | run M5, e77bb99 |
| sign-off verdict, sqm_top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` not yet run | run M5, e77bb99 |
| setup slack, sqm_top (SS: fast, slow, shift) | 0 or more | +15.4, +15.4, +671.7 ps (estimate: RAM views typical only) | run M5, e77bb99 |
| hold slack, sqm_top (SS, TT, FF; every mode) | 0 or more | +15.4, +13.0, +12.0 ps (estimate) | run M5, e77bb99 |
| flat timing across the hierarchy (SS, FF) | 0 or more | setup +15.4 ps, hold +3.0 ps (estimate) | make flat-timing on M5, e77bb99 |
| IR drop, sqm_top; summed | 2.0%; 3% | 1.39%; 1.614% (estimate: 5 and 4 mW per RAM as specified) | run M5, e77bb99 |
| DRC and LVS, sqm_top | none | none on 173 of 861 windows; LVS clean (M3's layout also on a second draw) | run M5, e77bb99 |
| core_clk insertion and skew at SS, every sink | 560 ps, 100 ps | 480.8 to 582.8 ps, 102.0 ps (open; FF 303.2 to 367.4 ps, 64.2 ps) | make clock-tree on M5, e77bb99 |
| rx insertion and skew through the mux | 500 ps, 100 ps | at most 424.4 ps, 39.3 ps | make clock-tree on M5, e77bb99 |
| egress throughput, test-and-set rate | 1.0 word, 0.5 a cycle | 1.0, 0.5 | run M4, b9258c2 |
| verdict latency after the descriptor's pop | at most 7 cycles | 5 cycles for every verdict of the bench | make assertions, 5ec9714 |
| mode switch, routed partition, zero delay | 620 ps, no frame lost | 620.6 ps, 275 of 275 frames | make mode-switch-final on M7, e109aee |
| mode switch, routed partition with SDF (SS, FF) | 620 ps, no frame lost | 618.6 ps and 618.8 ps at the mux output (open), 275 of 275 frames | make mode-switch-timed on M7, e109aee (M5 the same) |
| mode switch, whole top, zero delay | none lost, in order | 352 of 352 numbers once and in order, 620.6 ps; a broken egress bit fails it (48 of 96 lost, 48 duplicated) | make mode-switch-top and mode-switch-top-count-bad on M5, e77bb99 |
| scan shift, four-state | every chain; all outputs known | 22 of 22; 76 of 76 | run M5, e77bb99 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 28/30 and 15/20 (sqm_port), 27/30 and 19/20 (sqm_top) | `make function`, 5ec9714 |

Figures marked as estimates rest on the RAMs' typical-only Liberty views, which the sign-off
timing derates, or on the RAMs' specified power.

## What is closed and what is open

Closed: the specification, the protocol models, the RTL (frozen at ac5438c, with two fixes that
failing tests called for and, later, assertions only), the testbench with full line and branch
coverage at both levels, both levels from RTL to GDS with SIGNOFF PASS (run M5), the partition's
release bars, the top's timing in every mode and corner, DRC on the windows drawn, LVS and IR drop,
flat timing, the scan, four-state and zero-delay mode-switch simulations, the whole top's
mode-switch simulation and its counting on a bad input, the latency assertions, and `make handoff`
(run on M3's databases).

Open (`signoff/pending` and the records):

- core_clk insertion and skew at SS (`clock-tree`). The routed M3 reads 613.1 ps and 110.5 ps
  against 560 ps and 100 ps. The rebuilt tree of run M5 reads 480.8 to 582.8 ps and 102.0 ps of
  skew at SS (make clock-tree, every sink, sign-off's parasitics). The heads were balanced on the tree step's wire estimate, which gives the trunk M5's
  resistance while it routes on M6, so the western heads carry about one delay cell too many.
  Since commit f493f18 the routing ECO's first pass balances the heads again on its loaded
  parasitics; outside the flow, on M5's first-pass layout, that step reads 481.7 to 551.6 ps
  (spread 69.9 ps) on the flow's parasitics, but it has not run inside the ECO stage or been judged
  by sign-off's extraction yet (runs/core_clk_tree.rst, with the trials).
- The rate mux output with delays annotated (`mode-switch-timed`): 618.6 ps at SS and 618.8 ps at
  FF against 620 ps, on every FAST cycle, because the clock path's rising and falling delays
  differ. No switch makes a pulse shorter than the steady clock's, and no frame is lost.
- Release 1.0: `signoff run --release` has been run on the partition only (runs M4, M5 and M7),
  not on the top. signoff refuses `--record` in a release run, so the top's figures are recorded in
  one run and released in the next (`make release`).
- On the machine of run M5, `make signoff` from a clean checkout takes longer than one working
  session: the partition's views took 79 minutes against M3's 43, and the top's detailed routing
  more than twice M3's 45 minutes.
- The sign-off DRC deck ran on 173 of the top's 861 windows of M3, and on a second draw. The clock
  gates' pin cuts that it found in M2 are now kept clear ahead of routing (runs/clock_gate_pin_cuts.rst).
- The routing ECO's first pass stopped once on a pin without an access point (DRT-1231) in M1 to
  M3, on a net that the ECO did not touch; its cause in the router was not found, and the second
  session takes it up.
- The partition is about two thirds of the requirements' 19,000 cells even at the largest
  descriptor depth, and the top five times its 17,000 (doc/plan.rst, Cell counts and outline).
- The test-and-set engine has no MERGE_HOLD timeout, so a port whose PCS clock stops without a
  reset stalls its feed's other port (doc/design_review.rst, known limitations).

## Tools

The project needs the installed `signoff` command (version 1.6 or later), which is the design's
sign-off: only SIGNOFF PASS from it counts as signed off. The flow uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13 and KLayout, as installed. `make model` also needs the Debian package `rumur`.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff lock`, then `signoff run --only lock,design,bench,coverage,mutants` on both levels,
the CI flow (synthesis and global placement of `sqm_port`, failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early`
on both levels, the floorplan and scan check, together with its run on a bad input, and the
routing ECO's reading of the router's marker report on a clean report and three bad ones. From a
clean checkout with 6 jobs and an empty HOME, it took 1,660 s (commit a255792).

Sign-off, outside CI (hours):

    make signoff

It builds both levels from a clean checkout to GDS through the ECO stage, runs `signoff run` on the
partition and then the top, and then the project's own checks: `flat-timing`, `clock-tree`,
`floorplan-targets`, `scan-shift`, `four-state`, `mode-switch-final`, `mode-switch-timed` and
`mode-switch-top`. Each own check has a `-bad` target that must fail on a planted fault. Run M3
ran the steps of that time side by side from a clean checkout in 4 h 30 min (the partition's flow
at 8 threads, the top's at 12; runs/make_signoff.rst).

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
| `make assertions`, `make assertions-bad` | the test-and-set engine's latency assertions with their figures, and each on a planted fault |

`build/` holds every generated file and is never committed.
