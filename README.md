# Piddock-SQM

Piddock-SQM is the sequence-number merger of a lossless mirror aggregator. It takes the A and B
capture paths of four sequenced feeds on eight 25GBASE-R or 10GBASE-R ports and sends one 128-bit
stream at 937.5 MHz in which every sequence number appears once, in arrival-time order. It is built
in ASAP7 as eight copies of one hardened port partition (`sqm_port`: FCS check, parser, frame writer,
counters, descriptor FIFO) and a top (`sqm_top`: 16 frame FIFO macros, 4 bitmap banks, the
test-and-set engines, the timestamp merge, the read spine, the egress and the APB registers).

![sqm_top routed](runs/sqm_top_routed.png)

![sqm_port routed](runs/sqm_port_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration are in [doc/integration.rst](doc/integration.rst). Runs and their
records are in [runs/](runs/).

## Status

The RTL is frozen at commit ac5438c, with two later changes that failing tests called for: the
frame parser's word counter now resets (commit 0fc5149), and a descriptor FIFO assertion excuses
the edge after a reset (commit a0e10d0). The partition is routed and signed off:
`signoff run` gives **SIGNOFF PASS** on `signoff/sqm_port.toml` (run P5). The top is routed for the
first time (run T7, runs/second_full_pass.rst) and is **not signed off**: its figures and verdict
stand below, and what is open stands in the next section and in `signoff/pending`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| sign-off verdict, sqm_port | SIGNOFF PASS | SIGNOFF PASS, 26 checks | run P5, a0e10d0 |
| setup slack, sqm_port (SS, fast/slow/shift) | 0 or more | +57.7 ps in every mode | run P5, a0e10d0 |
| hold slack, sqm_port (FF, SS) | 0 or more | +3.1 ps (FF), +12.7 ps (SS) | run P5, a0e10d0 |
| IR drop, sqm_port | at most 1.0% | 0.22% (1.55 mV) | run P5, a0e10d0 |
| partition utilization | 58% | 58.6% (85.1 x 56.2 um die) | run P5, a0e10d0 |
| SLVT share, sqm_port | at most 28% | 0% | run P5, a0e10d0 |
| DRC and router violations, sqm_port | none | none | run P5, a0e10d0 |
| egress throughput (bench_egress_words_per_cycle) | at least 1.0 | 1.0 | run P5, a0e10d0 |
| test-and-set rate (bench_tas_decisions_per_cycle) | at least 0.5 | 0.5 | run P5, a0e10d0 |
| line and branch coverage, both levels | 90% | 100% and 100% | runs P5 and T7, a0e10d0 |
| mutants, sqm_port (all, control) | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | run P5, a0e10d0 |
| mutants, sqm_top (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | run T7, a0e10d0 |
| sign-off verdict, sqm_top | SIGNOFF PASS | SIGNOFF FAIL: clocks (slew), and a pending row for the gate-level runs that now pass 24 of 24; open: size, slack, electrical | run T7, a0e10d0 |
| setup slack, sqm_top (SS: fast, slow, shift) | 0 or more | -151.7, -85.0, -310.6 ps (open) | run T7, a0e10d0 |
| hold slack, sqm_top (fast: SS, FF; shift: SS) | 0 or more | -22.7, -14.4, -312.5 ps (open) | run T7, a0e10d0 |
| clock slew at TT, sqm_top | at most 60 ps | 298 ps on 293 clock pins behind FIFO-reader gates (open) | run T7, a0e10d0 |
| IR drop, sqm_top | at most 2.0% | 1.39% (9.76 mV) | run T7, a0e10d0 |
| DRC and LVS, sqm_top | none | none (deck on 173 of 861 windows), LVS clean | run T7, a0e10d0 |
| top global and detailed route | no overflow, no violation | 0 overflows, 0 router violations | run T7, a0e10d0 |
| flat timing, setup and hold, every mode at SS and FF | 0 or more | setup -221.5 ps (FAST, SS), hold -5.2 ps (FF); shift hold -570.7 ps (open) | make flat-timing on T7 and P5, ad71d52 |
| core_clk insertion and skew, every sink | 560 ps, 100 ps | 545 to 738 ps and 193 ps at SS, 147 ps skew at FF (open) | make clock-tree on T7 and P5, ad71d52 |
| rx insertion and skew through the mux | 500 ps, 100 ps | at most 440 ps, 39 ps skew at SS | make clock-tree on T7 and P5, ad71d52 |
| channels, SLVT share, summed IR drop | 12 um, 28%, 3% | 12.00 um, 0% and 0%, 1.615% | make floorplan-targets on T7 and P5, ad71d52 |
| scan shift through every chain | every chain | 22 of 22 | make scan-shift on T7 and P5, ad71d52 |
| four-state simulation, control outputs known after reset | all | 76 of 76 | make four-state on T7 and P5, ad71d52 |
| mode switch on the routed partition: shortest fifo_wclk pulse, frames | 620 ps, none lost | FAIL: fifo_wclk unknown until 50.6 ns while in reset; then 620.6 ps, 275 of 275 | make mode-switch-final on P5, 06f9c9b |
| cells, sqm_port (plan) | 19,000 | 12,911 synthesized, 16,251 placed with taps | run P5, a0e10d0 |
| cells, sqm_top (plan; locked ceiling 34,000) | 17,000 | 85,729 synthesized, 80,022 by the size check (open) | run T7, a0e10d0 |
| top outline (2:1) | 2:1 | 401.8 x 200.9 um, channels 12 um | run T7, a0e10d0 |

## What is closed and what is open

Closed: the specification, the reference and protocol models, the RTL (frozen), the testbench with
100% line and branch coverage at both levels, the mutation bars of both levels, the partition from
RTL to GDS with SIGNOFF PASS, its hand-off views (LEF, and Liberty at SS, TT and FF, each written in a
session of its own from constraints without a driving cell), the top's placement, clock tree and
routing to GDS with the partitions merged, its crossing list, and the four-state simulation.

Open:

- The top's sign-off run fails on timing and clocks (run T7, runs/second_full_pass.rst). Setup misses
  by 151.7 ps at SS on the partitions' FIFO write data into the FIFO RAMs (whose views are typical
  only), by 85 ps in the merge tree in SLOW mode, and by up to 311 ps in shift mode, where the
  resets and the APB shadow copies are also short of hold and recovery. The scan-in ports miss hold
  into the partitions by 22.7 ps. The clock tree leaves 293 pins behind the FIFO readers' clock gates
  at 298 ps of slew (TT), against 60 ps. scan_mode, held constant in the flow's constraints, reaches
  the 20 scan-out gates unbuffered (2.57 ns of slew), and those gates drive their ports with no
  buffer.
- Flat timing misses setup by 221.5 ps at SS on every PCS input. The partition's rx tree (about
  212 ps at FF through the rate mux) is not balanced at its inputs, so its view asks the top for
  about 160 ps of hold delay at FF on each of them, which the top's 8,000 delay cells in the edge
  strips give. Flat timing counts the same inputs from the registers' mean clock arrival, and then
  that delay eats the setup window. The cure is in the partition (delay its PCS inputs against its
  own tree, so that its view asks for no hold at the pins), followed by a new top run. Shift mode
  misses hold by up to 571 ps flat.
- The top's core_clk tree is still the tool's own: 545 to 738 ps of insertion and 193 ps of skew at
  SS against 560 ps and 100 ps. The trunk with one tap per column and clock gates balanced with the
  free branches are not built yet.
- The top's cell count is far above the plan's 17,000 and above the locked ceiling of 34,000 (the
  size check allows 1.5 times that). The four test-and-set engines take about 9,900 cells each and
  the eight verdict queues about 3,100 each. No function was cut to reach the figure.
- The mode-switch bench fails on P5's netlist before the first switch. Its check starts at 31 ns on
  the assumption that the rate mux's enable flops, which have no reset, leave their power-up state
  within 30 ns. On this netlist fifo_wclk stays unknown or pulses short until 50.6 ns, all of it
  while both resets are asserted. The ten switches that follow pass (620.6 ps, 275 of 275 frames).
  The bench uses the kit's zero-delay models, so it shows logical glitch-freedom only.
- The partition is about two thirds of the plan's 19,000 cells even at the largest descriptor depth.
- The partition's utilization is 58.6%. The project holds it to the plan's 58% with two points
  either way, which the floorplan check has used since the first placement.
- The test-and-set engine has no MERGE_HOLD timeout, so a port whose PCS clock stops without a reset
  stalls its feed's other port (doc/design_review.rst, known limitations).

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
clean checkout with 8 jobs it took 1,029 s (commit 0ef5c9e).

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
