# Piddock-SQM

Piddock-SQM is the sequence-number merger of a lossless mirror aggregator. It takes the A and B
capture paths of four sequenced feeds on eight 25GBASE-R or 10GBASE-R ports and sends one 128-bit
stream at 937.5 MHz in which every sequence number appears once, in arrival-time order. It is built
in ASAP7 as eight copies of one hardened port partition (`sqm_port`: FCS check, parser, frame writer,
counters, descriptor FIFO) and a top (`sqm_top`: 16 frame FIFO macros, 4 bitmap banks, the
test-and-set engines, the timestamp merge, the read spine, the egress and the APB registers).

<img src="runs/sqm_top_routed.png" alt="sqm_top routed (run N2, after its clock step)" width="600">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in [doc/integration.rst](doc/integration.rst). Runs, their
records and report excerpts are in [runs/](runs/).

## Status

Release 1.1 is what rtl/ now holds: release 1.0 with the feed-order timeout (FEED_HOLD) and four
mends (a port enabled in traffic is late-tested; a port's descriptor head bounds the merge while
the port is inactive, so that an rx reset seen in the cycle of a pop leaves no cycle without a
bound; a counter read withdrawn by presetn no longer blocks later reads; every domain's synchronous
resets take a registered copy of the reset synchronizer). **Release 1.1 is not signed off.** Release
1.0 (commit e109aee, run M7) remains the signed-off release.

- Run N1 (commit 65ba4fa, bench fec7899) built both levels. Its partition passes `signoff run`
  with `--record` (27 checks) and with `--release` (SIGNOFF PASS, 28 checks). Its top went through
  the ECO stage once a fault in the stage's own clock rebalance script was mended (55d5f28), and its
  sign-off run failed: the gate-level run of rx_resets sent a frame of port 2 after a younger one of
  port 7, two clock pins at TT had 68.5 ps of slew against 60 ps, and the levels check saw an RTL
  file changed during the run. The order error is an RTL defect, found in the RTL with another seed
  and mended at commit 25eb55b (runs/release_1_1_n1.rst).
- Run N2 builds the top again from 25eb55b on N1's partition, whose netlist the mend does not
  change (fifo_read is a top module). Built again from the committed files of 6c15b30 on a new
  machine, the partition came out as N1's: `signoff run --record` SIGNOFF PASS, 27 checks, with
  every recorded figure unchanged, and `--release` SIGNOFF PASS, 28 checks. N2's top placed at
  -3.8 ps with ideal clocks, met setup and hold after the tree step, routed globally without
  overflow with the smaller M4 and M6 adjustments of 529a337 (+5.2 ps and +12.0 ps after the
  flow's repair) and routed clean in the flow's detailed routing. Its two routing ECO passes
  routed clean; its first sign-off run failed electrical on one pin (the input of scan_out[13]'s
  first repeater, 336.6 ps of slew at SS against 320 ps). The slew step added for it (`make
  eco-top-slew`: three LVT twins and one repeater, then 51.1 ps there) gave the layout whose
  `signoff run --record` is SIGNOFF PASS, 29 checks (setup +4.8 ps, hold +5.2 ps; commit
  ad8e3bc's flow), and whose `signoff run --release` is SIGNOFF PASS, 30 checks (commit
  9f493f1), but whose core_clk tree missed the specification (588.3 ps insertion and 115.2 ps
  skew at SS against 560 ps and 100 ps). The cause was one clock-gate leaf net 38 to 55 um long.
  The clock step (`make eco-top-clock`, 710292c) splits that net with a buffer at its gates,
  routes a third ECO pass for the hold that this costs (12 hold cells), and gives nine gates their
  LVT twin. The layout that it gives is N2's final one: `signoff run --record` **SIGNOFF PASS, 29
  checks** (setup +15.5 ps, hold +5.4 ps; bench 233b196, flow 710292c), and `make clock-tree`
  passes (core_clk 473.0 to 551.2 ps, skew 78.1 ps at SS). Every own check passes on its netlists.
  **Still open for release 1.1's top:** the `--release` run on this final layout
  (runs/release_1_1_n1.rst).

### Release 1.1

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| sign-off verdict, sqm_port | SIGNOFF PASS | SIGNOFF PASS, 27 checks, `--record`; SIGNOFF PASS, 28 checks, `--release`; the same on 25eb55b's sources, and on the layout built again from 6c15b30 | N1's layout (65ba4fa); sources of 65ba4fa (bench fec7899) and of 25eb55b; N2's rebuild, 6c15b30 |
| setup slack, sqm_port (SS, every mode) | 0 or more | +48.9 ps | N1, 65ba4fa |
| hold slack, sqm_port (FF, SS) | 0 or more | +2.9 ps | N1, 65ba4fa |
| partition utilization, die area | 58%; at most 4,780 um² | 58.2%; 4,779.4 um² (85.104 x 56.160 um) | N1, 65ba4fa |
| cells, sqm_port | 19,000 (estimate) | 12,919 synthesized | N1, 65ba4fa |
| bench, coverage, mutants (both levels) | every run; 90%; 26 of 30 and 14 of 20 | 33 of 33 runs; 100% lines and branches; 27/30 and 19/20 (top), 28/30 and 16/20 (partition) | `signoff run`, fec7899 (before reset_at_pop) |
| the mends, each test failing before the mend | fails before, passes after | enable_in_frame and counter_withdraw fail on afd3eab's RTL and pass; rx_reset_split passes on both in the sign-off bench (which cannot reach the writer's flops), and its skewed run (`make reset-skew`, `make reset-skew-before`) fails on afd3eab with a committed frame's wrong byte and passes now; reset_at_pop fails on 55d5f28's RTL with three order errors and passes now (`make reset-at-pop-before`, `make reset-at-pop`) | fec7899, 25eb55b |
| sign-off verdict, sqm_top | SIGNOFF PASS | N2 after the clock step (final): SIGNOFF PASS, 29 checks, `--record`; `--release` not run yet. N2 after the slew step: SIGNOFF PASS, 29 checks, `--record`; SIGNOFF PASS, 30 checks, `--release` (9f493f1). N1: SIGNOFF FAIL, 26 passed; gatesim (order error, the defect mended at 25eb55b), clocks (68.5 ps of slew at TT on 2 of 18,852 clock pins, limit 60 ps), levels (an RTL file changed during the run). N2 after its second ECO pass: SIGNOFF FAIL, 28 passed; electrical (336.6 ps of slew at SS on 1 pin, limit 320 ps) | N1 (ECO stage with 55d5f28's mend); N2 (25eb55b's RTL, second pass at d6f04a2) |
| setup, hold slack, sqm_top (N2, final) | 0 or more | +15.5 ps (SS); +5.4 ps | N2 after the clock step (710292c, bench 233b196), `--record` |
| core_clk insertion and skew, every sink (N2, final) | 560 ps, 100 ps | 473.0 to 551.2 ps, 78.1 ps at SS; 282.1 to 348.4 ps, 66.3 ps at FF | make clock-tree on N2 after the clock step, 710292c |
| rx insertion and skew through the mux (N2, final) | 500 ps, 100 ps | at most 422.9 ps; 29.9 ps at the top, 53.7 ps in the partition alone | make clock-tree on N2 after the clock step, 710292c |
| flat timing across the hierarchy (N2, final) | 0 or more | setup +10.3 ps (SS), hold +3.1 ps (FF, functional), +5.4 ps (FF, shift) | make flat-timing on N2 after the clock step, 710292c |
| scan shift, four-state, stopped clock, mode switch, whole top (N2, final) | every chain; all outputs known; pass; none lost, in order, half the FAST period | 22 of 22 chains; 76 of 76 outputs; STOPPED CLOCK TOP PASS; 352 of 352 numbers once and in order, fifo_wclk at least 620.585 ps | N2 after the clock step, 710292c |
| setup, hold slack, sqm_top (N2, slew step) | 0 or more | +4.8 ps (SS); +5.2 ps | N2 after the slew step (ad8e3bc), `--record` |
| setup, hold slack, sqm_top (N2, second pass) | 0 or more | +4.9 ps (SS); +8.6 ps | N2, sign-off run that failed electrical |
| scan shift, four-state, stopped clock, mode switch, whole top (N2, second pass) | every chain; all outputs known; pass; none lost, in order, half the FAST period | 22 of 22 chains; 76 of 76 outputs; STOPPED CLOCK TOP PASS; 352 of 352 numbers once and in order, fifo_wclk at least 620.585 ps | N2's second-pass netlists |
| setup, hold slack, sqm_top (N1) | 0 or more | +11.9 ps (SS); +12.0 ps (FF), +17.6 ps (SS) | N1 |
| top die area and aspect (N1) | at most 80,706 um², 1.99 to 2.01 | 80,706 um², 2.00 (401.76 x 200.88 um); 88,973 cells synthesized, 77.8% utilization | N1 |
| IR drop, power, sqm_top (N1) | 2.0%; (reported) | 1.39%; 227.6 mW (estimates, as for release 1.0) | N1 |
| scan shift, four-state, stopped clock, mode switch, whole top (N1) | every chain; all outputs known; pass; none lost, in order, half the FAST period | 22 of 22 chains; 76 of 76 outputs; STOPPED CLOCK TOP PASS; 352 of 352 numbers once and in order, fifo_wclk at least 620.585 ps | N1's ECO netlists |
| mode switch, routed partition, zero delay | 620.6 ps, no frame lost | 620.6 ps, 275 of 275 frames | make mode-switch-final on N1, 65ba4fa |
| mode switch, routed partition with SDF (SS, FF) | 620.6 ps, no frame lost | 618.5 ps at SS and 618.8 ps at FF at the mux output, fifo_wclk 609.4 ps at SS and 620.0 ps at FF (open), 275 of 275 frames | make mode-switch-timed on N1, 65ba4fa |
| mode switch, whole top, zero delay | none lost, in order, half the FAST period | 352 of 352 numbers once and in order; fifo_wclk at least 620.585 ps on every port, each at or above half its own bench clock (620.585 to 620.616 ps) | make mode-switch-top on N1's routed top before its ECO stage, 65ba4fa |
| mode switch check on pulses just under the limit | fails | 620.3 ps pulses fail (`make mode-switch-limit-bad`) | N1's partition, c5825a5 |

Still to come for release 1.1: the top's release run on N2's final layout. The ECO route to release 1.1 (runs E1 to E7, a functional ECO on
release 1.0's routed top) is no longer built: the partition changes too, so both levels are laid
out again. Its patches and scripts stay in eco/ and flow/sqm_top_eco/, outside the build and CI,
and run at commit 1ef723d (`make signoff-eco`, runs/release_1_1.rst). Runs N1 and N2 are recorded in
runs/release_1_1_n1.rst.

### Release 1.0

**Release 1.0 is commit e109aee, built by run M7** (`make signoff`'s steps from a clean checkout,
runs/make_signoff.rst). Both levels pass `signoff run --release`: sqm_port **SIGNOFF PASS**, 28
checks, and sqm_top **SIGNOFF PASS**, 30 checks, each against its recorded figures (the top's
recorded by the run before its release run, since signoff refuses `--record` in a release run). Of
the project's own checks on M7 all pass but one, which stands on the pending list:
`mode-switch-timed` (618.6 ps against 620.6 ps). The records and excerpts of M7 were committed after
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
| mode switch, routed partition, zero delay | 620.6 ps, no frame lost | 620.6 ps, 275 of 275 frames | make mode-switch-final on M7, e109aee |
| mode switch, routed partition with SDF (SS, FF) | 620.6 ps, no frame lost | 618.6 ps and 618.8 ps at the mux output (open), 275 of 275 frames | make mode-switch-timed on M7, e109aee |
| mode switch, whole top, zero delay | none lost, in order | 352 of 352 numbers once and in order, 620.6 ps | make mode-switch-top on M7, e109aee |
| mode switch, whole top, on a bad input | fails | a broken egress bit fails it (48 of 96 lost, 48 duplicated) | make mode-switch-top-count-bad on M5, e77bb99 |
| scan shift, four-state | every chain; all outputs known | 22 of 22; 76 of 76 | run M7, e109aee |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 28/30 and 15/20 (sqm_port), 27/30 and 19/20 (sqm_top) | `make function`, 5ec9714 |

Figures marked as estimates rest on the RAMs' typical-only Liberty views, which the sign-off
timing derates, or on the RAMs' specified power.

## What is closed and what is open

Closed for release 1.0 (run M7, e109aee): both levels from RTL to GDS with SIGNOFF PASS and the
release bars, the top's timing in every mode and corner, the core_clk tree within 560 ps and 100 ps
at SS (runs/core_clk_tree.rst), DRC on the windows drawn, LVS and IR drop, flat timing, the scan,
four-state and zero-delay mode-switch simulations, the whole top's mode-switch simulation, the
latency assertions and `make handoff` (runs/handoff_m7.rst).

Closed for release 1.1: the specification, the RTL with the feed-order timeout and the four mends,
the model of the feed order (`make model`), the bench on the RTL with the four new tests, and the
partition's layout with SIGNOFF PASS, recorded and with the release bars (run N1, on 65ba4fa's
sources), and the top's final layout of run N2 (the clock step of 710292c) with SIGNOFF PASS,
recorded (29 checks), and every own check on it: clock-tree, flat-timing, floorplan-targets,
scan-shift, four-state, stopped-clock-top and mode-switch-top.

Open (`signoff/pending` and the records):

- Release 1.1's top: run N2's final layout (25eb55b's RTL, the ECO stage through the clock step
  of 710292c) passes `signoff run --record` (29 checks, runs/signoff.csv), and its own checks
  pass. Its `--release` run has not passed yet; the slew step's layout before it passed
  `--release` (30 checks) but missed the clock-tree target. Until the final layout's release run
  passes, release 1.0 is the signed-off release.
- N1's clock slew miss (a flop on a level-6 net of a column head's tree, 68.5 ps at TT): the
  routing ECO's first pass now moves such registers to a leaf net (9a53134), and N2's clocks
  check passes (register clock pins at most 47.2 ps at TT by the probe).
- The rate mux output with delays annotated (`mode-switch-timed`) misses the requirement's
  half FAST period, 620.6 ps, on every FAST cycle, because the clock path's rising and falling
  delays differ: on N1's partition 618.5 ps at SS and 618.8 ps at FF at the mux output, and
  fifo_wclk 609.4 ps at SS and 620.0 ps at FF. No switch makes a pulse shorter than the steady
  clock's, and no frame is lost. It waits for a re-layout of the partition's clock path.
- The sign-off DRC deck runs on a draw of the windows (release 1.0's top: 173 of 861); the others
  were not run.
- The routing ECO's passes print a worst setup and hold slack before detailed routing (M7: -606.4
  ps and -127.2 ps in the second pass) that their own path reports and the sign-off run do not
  show; where those figures come from was not found.
- The partition is about two thirds of the requirements' 19,000 cells even at the largest
  descriptor depth, and the top five times its 17,000 (doc/plan.rst, Cell counts and outline).
- The registered reset copy samples the asynchronously asserted synchronizer output in one flop,
  which has the rest of the cycle less the reset tree's delay to resolve (doc/plan.rst, Crossings).
- Mutants: six of the `--seed 2` draw survived release 1.1's bench before the new tests (an
  equivalent one in the feed order's compare, two that the interface makes unreachable, a fill
  that starts two cycles early into a bank that ends the same, and two that only a timed or scan
  netlist run could show). A hand-made mutant that drops the "nothing in the pipeline" term of the
  feed count is caught by no test, since it shows only with a limit of about 5 cycles.
- N2's top: 131 of the 867 clock gates' clock pins read over 60 ps of slew at TT, at most 288.6
  ps, on gate-head leaf nets that reach 40 to 52 um from their buffer (`make clock-pin-slew`, a
  probe, on N2's second pass). Sign-off's clock-slew item counts the 18,852 register clock pins
  (at most 47.2 ps there); the timing includes the gates' input slew. The clock step split only
  the worst net (291.2 ps at SS, then 132.4 ps); the probe was not run again on the final layout.
- Three mutants of the top's sign-off draw of 30 survive the bench (N2's final run: 27 of 30 and
  20 of 20 against 26 and 14). The time bound's reset term of port 2 (rtl/time_bound.sv), which
  survived the control draw before, now fails bound_after_reset (233b196). The pipeline-idle term
  of u_tas[2] (rtl/tas_engine.sv) only lets a bank fill start up to four cycles earlier, inside
  the plan's allowance for the fill. The inverted apply_last of port 4's rate control
  (rtl/rate_control.sv) reloads a select that cannot move while the apply level is high. Neither
  was found visible at any port or register, which is reasoning and not a proof. The disabled
  counter's increment of u_tas[1] (rtl/tas_event_counter.sv) is visible only once
  FEED_CNT[1][5] passes 65,535, about 650 us of traffic, which would more than double the bench's
  time. No test was added for it.
- After a timeout or an enable, a returning port's frame with the same timestamp as the last
  granted one leaves after it even when its port is lower (doc/interface.rst, Egress); the bench
  has no case that hits it.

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
clean checkout with 5 jobs and an empty HOME, it took 1,502 s on commit f2f8a7d, beside layout
runs (1,408 s on 2dd8233 with 6 jobs).

Sign-off, outside CI (hours):

    make signoff

It builds both levels from a clean checkout to GDS through the ECO stage, runs `signoff run` on the
partition and then the top, and then the project's own checks: `flat-timing`, `clock-tree`,
`floorplan-targets`, `scan-shift`, `four-state`, `mode-switch-final`, `mode-switch-timed`,
`mode-switch-top` and `stopped-clock-top`. Each own check but stopped-clock-top has a `-bad` target that must fail on a planted fault (stopped-clock-top failed on release 1.0's netlist at 1ef723d). Run M3
ran the steps of that time side by side from a clean checkout in 4 h 30 min, and run M7 in 5 h
11 min with both release runs (the partition's flow at 8 threads, the top's at 12;
runs/make_signoff.rst). `make release` then runs `signoff run --release` on both built levels;
a change that moves the figures is recorded (`SIGNOFF_RECORD=--record`) and committed first.

`make signoff` now builds release 1.1. Release 1.0 and its ECO route to release 1.1 build at
their own commits: release 1.0 at e109aee (`make signoff`), and the ECO at 1ef723d after
`make signoff` there (`make signoff-eco`, which patches release 1.0's routed top).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench through `signoff` on both levels |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make final-port`, `make final-top` | the flow to GDS |
| `make eco-port`, `make eco-top` | the ECO stage on the routed database, and its GDS (the top's adds two passes of the routing ECO: hold lists per mode and corner on Liberty with the clock gates' arcs as sign-off reads them, repeaters, hold cells, slew repair, setup flavours, the cells and nets at listed DRC markers) |
| `make eco-top-pass2` | the top's second routing pass and its GDS alone, from the first pass's routed database (to go on after a stop in the second pass) |
| `make eco-top-slew`, `make eco-top-clock`, `make eco-top-pass3`, `make eco-top-flavour` | the top's last ECO steps, each from a copy of the step before (eco_pass2, eco_slew, eco_clock, eco_pass3) and each calling the next: slew repair by flavour and repeater, the split of core_clk's gate leaf nets over 200 ps of gate-pin slew at SS, a third routing pass for hold, and the LVT twin for gates whose flops arrive over 550 ps at SS, then the hold lists and the GDS |
| `make clock-pin-slew` | a probe, not a check: clock-pin slew of the routed top at TT, the registers' and the clock gates' pins apart, every pin over `PROBE_SLEW` (60 ps) listed; `PROBE_DIR` names the database's folder |
| `make views-port` | the partition's LEF and Liberty, one session a corner |
| `make handoff` | the hand-off to chip integration in build/handoff: GDS, LEF, netlist and SPEF of both levels, each mode's SDC written stand-alone and read back on the views (`handoff-sdc-bad` shows that reading fail on three broken copies), the Liberty of both levels, each clock's insertion tables and a manifest; `HANDOFF_RUN` names the run, `HANDOFF_PORT_ECO`, `HANDOFF_TOP_ECO` and `HANDOFF_PORT_VIEWS` the databases |
| `make pictures` | the layout pictures of both routed levels in runs/ |
| `make mode-switch` | the rate-switch netlist simulation on the partition, zero delay |
| `make mode-switch-timed` | the same on the routed partition with its SDF at SS and FF |
| `make mode-switch-top` | ten rate switches of all eight ports on the top's netlist with eight partition netlists, zero delay (about 21 minutes) |
| `make mode-switch-top-bad`, `make mode-switch-top-count-bad` | the same bench on a broken rate mux, and on a top netlist whose egress drops a sequence number bit, each of which must fail |
| `make mode-switch-limit-bad` | the partition bench on a netlist whose rate mux output rises 0.3 ps late (620.3 ps pulses), which must fail |
| `make reset-skew`, `make reset-skew-before` | the bench's rx_reset_split run with 500 ps of reset skew bound into every frame writer (tb/reset_skew.sv) on rtl/, which must pass, and on afd3eab's RTL, which must fail |
| `make reset-at-pop`, `make reset-at-pop-before` | the bench's reset_at_pop test on rtl/, which must pass, and on 55d5f28's RTL, whose inactive port has no bound in the cycle of a pop, which must fail (tests/rtl_bench_run.sh) |
| `make stopped-clock-top`, `make stopped-clock-top-rtl` | the whole-top run with port 0's PCS clock stopped under line-rate traffic on port 4, on the routed netlists and on the RTL |
| `make model-feed-timeout`, `make model-feed-timeout-bad` | the feed-order model, and its broken copies that must fail |
| `make assertions`, `make assertions-bad` | the test-and-set engine's latency assertions with their figures, and each on a planted fault |

`build/` holds every generated file and is never committed.
