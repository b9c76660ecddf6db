# Piddock-SQM

Piddock-SQM is the sequence-number merger of a lossless mirror aggregator. It takes the A and B
capture paths of four sequenced feeds on eight 25GBASE-R or 10GBASE-R ports and sends one 128-bit
stream at 937.5 MHz in which every sequence number appears once, in arrival-time order. It is built
in ASAP7 as eight copies of one hardened port partition (`sqm_port`: FCS check, parser, frame writer,
counters, descriptor FIFO) and a top (`sqm_top`: 16 frame FIFO macros, 4 bitmap banks, the
test-and-set engines, the timestamp merge, the read spine, the egress and the APB registers).

![sqm_port routed](runs/sqm_port_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in [doc/integration.rst](doc/integration.rst). Runs and their
records are in [runs/](runs/).

## Status

The RTL is frozen at commit ac5438c. The partition is routed and signed off: `signoff run` gives
**SIGNOFF PASS** on `signoff/sqm_port.toml` (run P3). The top is **not signed off** and not routed:
its first full pass reached global routing, which ends on about 100 small overflows (run T4,
runs/first_full_pass.rst). What is open stands below and in `signoff/pending`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| sign-off verdict, sqm_port | SIGNOFF PASS | SIGNOFF PASS, 26 checks | run P3, 2f4957c |
| setup slack, sqm_port (SS, fast/slow/shift) | 0 or more | +74.6 ps in every mode | run P3, 2f4957c |
| hold slack, sqm_port (FF, SS) | 0 or more | +3.5 ps (FF), +17.9 ps (SS) | run P3, 2f4957c |
| IR drop, sqm_port | at most 1.0% | 0.18% (1.28 mV) | run P3, 2f4957c |
| partition utilization | 58% | 58.4% (85.1 x 56.2 um die) | run P3, 2f4957c |
| SLVT share, sqm_port | at most 28% | 0% | run P3, 2f4957c |
| DRC and router violations, sqm_port | none | none | run P3, 2f4957c |
| egress throughput (bench_egress_words_per_cycle) | at least 1.0 | 1.0 | run P3, 2f4957c |
| test-and-set rate (bench_tas_decisions_per_cycle) | at least 0.5 | 0.5 | run P3, 2f4957c |
| line and branch coverage, both levels | 90% | 100% and 100% | signoff coverage, 5313d0d |
| mutants, sqm_port (all, control) | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | run P3, 2f4957c |
| mutants, sqm_top (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff mutants, 5313d0d |
| mode switch on the routed partition: shortest fifo_wclk pulse, frames | 620 ps, none lost | 620.6 ps, 275 of 275 | make mode-switch-final on run P3, 2f4957c |
| cells, sqm_port (plan) | 19,000 | 12,952 synthesized, 16,208 placed with taps | run P3, 2f4957c |
| cells, sqm_top (plan; locked ceiling 34,000) | 17,000 | 85,729 synthesized (open) | run T4, 06c60eb |
| top outline (2:1) | 2:1 | 401.8 x 200.9 um, channels 12 um | run T4, 06c60eb |
| top global route | no overflow | 100 overflows, all in the strip above the north partitions (open) | run T4, 06c60eb |
| scan shift through every chain | every chain | 22 of 22 (3,552, 326, 5,972, 5,972, 5,970 and 226 flops) | make scan-shift on T4's placed top and P3, 4417f5c |
| four-state simulation, control outputs known after reset | all | 44 of 76 (open, apb_prdata) | make four-state on T4's placed top and P3, 4417f5c |
| sqm_top signed off, flat timing, insertion and skew, summed IR drop | see below | not run | |

## What is closed and what is open

Closed: the specification, the reference and protocol models, the RTL (frozen), the testbench with
100% line and branch coverage at both levels, the mutation bars of both levels, the partition from
RTL to GDS with SIGNOFF PASS, its hand-off views (LEF, and Liberty at SS, TT and FF, each written in a
session of its own from constraints without a driving cell), and the mode-switch simulation on the
routed partition's netlist.

Open:

- The top is not routed. Every overflow of its global route lies in the 4.3 um strip between the
  north die edge and the north partitions, where the placer put about 2,400 cells, 356 of them PCS
  input buffers. The flow's incremental route after power recovery takes no allowance for
  congestion, so these overflows stop the stage. A partial placement blockage over the strips
  (runs T5 and T6) left the detailed placer no room for the input buffers, so it is not in the flow;
  runs/first_full_pass.rst gives the next candidates. Until the top is routed, its `signoff run`, flat timing,
  clock insertion and skew, and the channel and summed IR measurements are not run. runs/own_checks.rst
  gives what each of the project's checks was run on.
- The top's clock tree is the tool's own. On the first attempt (run T3) core_clk insertion reached
  777 ps and skew 303 ps at SS against 560 ps and 100 ps. The trunk with one tap per column that the
  plan describes is not built yet.
- The four-state simulation of the placed top with the routed partition finds apb_prdata unknown on
  one read, which we believe is a snapshot counter whose captured value is unknown. The cause is not
  found yet. It found two faults before, both fixed: the egress framing outputs had no reset, and the
  scan-out gates joined a chain end with its port in the Verilog netlist.
- The top's cell count is far above the plan's 17,000 and above the locked ceiling of 34,000 (the
  size check allows 1.5 times that). The four test-and-set engines take about 9,900 cells each and
  the eight verdict queues about 3,100 each. No function was cut to reach the figure.
- The partition is about two thirds of the plan's 19,000 cells even at the largest descriptor depth.
- The partition's utilization is 58.4%. The project holds it to the plan's 58% with two points
  either way, which the floorplan check has used since the first placement.
- The test-and-set engine has no MERGE_HOLD timeout, so a port whose PCS clock stops without a reset
  stalls its feed's other port (doc/design_review.rst, known limitations).
- The mode-switch simulation uses the kit's zero-delay models, so it shows logical glitch-freedom
  only.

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
on both levels, and the floorplan and scan check, together with its run on a bad input. From a
clean checkout with 8 jobs it took 987 s (commit f956f6e).

Sign-off, outside CI (hours):

    make signoff

It builds both levels from a clean checkout to GDS through the ECO stage, runs `signoff run` on the
partition and then the top, and then the project's own checks: `flat-timing`, `clock-tree`,
`floorplan-targets`, `scan-shift`, `four-state` and `mode-switch-final`. Each own check has a `-bad`
target that must fail on a planted fault.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench through `signoff` on both levels |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make final-port`, `make final-top` | the flow to GDS |
| `make eco-port`, `make eco-top` | the ECO stage on the routed database, and its GDS |
| `make views-port` | the partition's LEF and Liberty, one session a corner |
| `make handoff` | the hand-off views of both levels in build/handoff |
| `make pictures` | the layout pictures of both routed levels in runs/ |
| `make mode-switch` | the rate-switch netlist simulation on the partition |

`build/` holds every generated file and is never committed.
