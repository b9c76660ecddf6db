# Piddock-SQM

Piddock-SQM is the sequence-number merger of a lossless mirror aggregator. It takes the A and B
capture paths of four sequenced feeds on eight 25GBASE-R or 10GBASE-R ports and sends one 128-bit
stream at 937.5 MHz in which every sequence number appears once, in arrival-time order. It is built
in ASAP7 as eight copies of one hardened port partition (`sqm_port`: FCS check, parser, frame writer,
counters, descriptor FIFO) and a top (`sqm_top`: 16 frame FIFO macros, 4 bitmap banks, the
test-and-set engines, the timestamp merge, the read spine, the egress and the APB registers).

![sqm_port after placement](runs/sqm_port_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in [doc/integration.rst](doc/integration.rst). Runs and their
records are in [runs/](runs/).

## Status

This version carries the trial netlist: the full RTL, its specification, the reference model and
protocol models, the self-checking testbench, the constraints of all three modes, and both levels
through placement. Nothing is routed yet, and the design is **not signed off**: no `signoff run` has
been made on a layout. Open items stand in `signoff/pending`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| egress throughput (bench_egress_words_per_cycle) | at least 1.0 | 1.0 | signoff bench, 10a2893 |
| test-and-set rate (bench_tas_decisions_per_cycle) | at least 0.5 | 0.5 | signoff bench, 10a2893 |
| testbench, twelve runs on the RTL | pass | pass, both levels | signoff bench, 10a2893 |
| mutants, sqm_port (all, control) | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | CI run, 10a2893 |
| mutants, sqm_top (all, control) | 26 of 30, 14 of 20 | 25 of 30 (open), 18 of 20 | CI run, 10a2893 |
| cells, sqm_port (plan) | 19,000 | 12,973 synthesized, 12,837 placed (DESC_DEPTH 20) | run P1, 10a2893 |
| cells, sqm_top (plan; locked ceiling 34,000) | 17,000 | 85,614 synthesized, 86,149 placed | run T2, 10a2893 |
| placed setup WNS, sqm_port, core_clk / rx_fast / rx_slow (slow corner, all modes) | -53 ps / -62 ps or better | +173 ps / +501 ps / +535 ps, TNS 0, hold +6 ps | run P1, 10a2893 |
| placed setup WNS, sqm_top, core_clk (slow corner, all modes) | -53 ps or better | +0.8 ps, TNS 0, hold +19 ps | run T2, 10a2893 |
| SLVT share | at most 28% | 0% (sqm_port 41% LVT, sqm_top 26% LVT, rest RVT) | runs P1, T2 |
| partition utilization (cell area over core) | 58% | 57.0% (79.9 x 51.3 um die) | run P1, 10a2893 |
| mode switch on the partition's netlist: shortest fifo_wclk pulse, frames | 620 ps, none lost | 620.6 ps, 275 of 275 | make mode-switch, fda4df9 |
| Murphi models of the window protocol | no error, under 5 min | no error, 100 s and 8 s | make model, d74b20e |
| top outline (2:1) | 2:1 | 380.2 x 190.1 um | run T2, 10a2893 |
| routing, GDS, IR drop, DRC, LVS, clock trees, flat timing | | not run | |

## What is closed and what is open

Closed in this version: the specification, the reference model and the two protocol models, the RTL
of every unit at full size, the testbench (twelve runs, both levels through `signoff`), the
mutation bars of the partition and the control bar of the top, the mode-switch simulation on the
partition's synthesized netlist, the constraints by level and mode, and placement of both levels.

Open:

- The top's cell count is far above the plan's 17,000 and above the locked ceiling of 34,000 (the
  size check allows 1.5 times that). The four test-and-set engines take about 9,900 cells each
  (the 256-bit stale vector and its population counts) and the eight verdict queues about 3,100 each.
  No function was cut to reach the figure.
- The partition is about two thirds of the plan's 19,000 cells (12,973) even at the largest descriptor depth (20), and its cell area (1,978 um2) is 87% of the estimate's.
- Top mutants: 25 of 30 caught against a bar of 26; the five survivors are listed in `signoff/pending`.
- The test-and-set engine has no MERGE_HOLD timeout, so a port whose PCS clock stops without a reset
  stalls its feed's other port (doc/design_review.rst, known limitations).
- Scan insertion is done in the flow, but the scan shift simulation, flat timing, clock trees,
  routing, GDS, IR drop and the full `signoff run` belong to the next stage and have not been run.

## Tools

The project needs the installed `signoff` command (version 1.6 or later), which is the design's
sign-off: only SIGNOFF PASS from it counts as signed off. The flow uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog
and KLayout, as installed. `make model` also needs the Debian package `rumur`.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff lock`, then `signoff run --only lock,design,bench,mutants` on both levels, the CI
flow (synthesis and global placement of `sqm_port`, failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on both
levels, and the floorplan and scan check, together with its run on a bad input. On a clean checkout
with 8 cores it took 17 minutes 11 seconds (commit ba80129), most of it in the two mutant runs.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench through `signoff` on both levels |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make place-port`, `make place-top` | the flow through detailed placement |
| `make timing-port`, `make timing-top` | placed timing of every mode at the slow corner |
| `make mode-switch` | the rate-switch netlist simulation on the partition |

`build/` holds every generated file and is never committed.
