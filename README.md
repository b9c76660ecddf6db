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
`signoff run` gives **SIGNOFF PASS** on `signoff/sqm_port.toml` (run P5). The top's latest full run
is T8 (runs/third_full_pass.rst), built with the flow of commit 892fc63; it is **not signed off**:
its figures and verdict stand below, and what is open stands in the next section and in
`signoff/pending`. The flow has moved on since T8 (commits 233fdc1 and 1b535db, see the next
section); no full run of it is recorded here yet.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| sign-off verdict, sqm_port | SIGNOFF PASS | SIGNOFF PASS, 26 checks | run P5, a0e10d0 |
| setup slack, sqm_port (SS, fast/slow/shift) | 0 or more | +57.7 ps in every mode | run P5, a0e10d0 |
| hold slack, sqm_port (FF, SS) | 0 or more | +3.1 ps (FF), +12.7 ps (SS) | run P5, a0e10d0 |
| IR drop, sqm_port | at most 1.0% | 0.22% (1.55 mV) | run P5, a0e10d0 |
| partition utilization | 58% | 58.6% (85.1 x 56.2 um die) | run P5, a0e10d0 |
| SLVT share, sqm_port | at most 28% | 0% | run P5, a0e10d0 |
| DRC and router violations, sqm_port | none | none | run P5, a0e10d0 |
| egress throughput (bench_egress_words_per_cycle) | at least 1.0 | 1.0 | run T8, 892fc63 |
| test-and-set rate (bench_tas_decisions_per_cycle) | at least 0.5 | 0.5 | run T8, 892fc63 |
| line and branch coverage, both levels | 90% | 100% and 100% | runs P5 and T8 |
| mutants, sqm_port (all, control) | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | run P5, a0e10d0 |
| mutants, sqm_top (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | run T8, 892fc63 |
| sign-off verdict, sqm_top | SIGNOFF PASS | SIGNOFF FAIL: drc (one V1.S.2 marker); open: size, slack, clocks, electrical | run T8, 892fc63 |
| setup slack, sqm_top (SS: fast, slow, shift) | 0 or more | -116.2, -116.2, +734.8 ps (open) | run T8, 892fc63 |
| hold slack, sqm_top (fast: SS, FF; shift: SS) | 0 or more | +7.4, -0.6, -40.2 ps (open) | run T8, 892fc63 |
| clock slew at TT, sqm_top | at most 60 ps | 271.7 ps on 46 clock pins behind three clock-gate copies (open) | run T8, 892fc63 |
| data slew, sqm_top | at most 320 ps | 429 ps at SS on 52 pins, clock-gate enables (open) | run T8, 892fc63 |
| IR drop, sqm_top | at most 2.0% | 1.39% (9.76 mV) | run T8, 892fc63 |
| DRC and LVS, sqm_top | none | one V1.S.2 marker (deck on 173 of 861 windows), LVS clean | run T8, 892fc63 |
| top global and detailed route | no overflow, no violation | 0 overflows, 0 router violations | run T8, 892fc63 |
| flat timing, setup and hold, every mode at SS and FF | 0 or more | setup -116.4 ps (SS), hold -0.9 ps (FF); shift hold -366.8 ps (open) | make flat-timing on T8 and P5, 1b535db |
| core_clk insertion and skew, every sink | 560 ps, 100 ps | 479 to 613 ps and 134 ps at SS, 130 ps skew at FF (open) | make clock-tree on T8 and P5, 1b535db |
| rx insertion and skew through the mux | 500 ps, 100 ps | at most 425 ps, 39 ps skew at SS | make clock-tree on T8 and P5, 1b535db |
| channels, SLVT share, summed IR drop | 12 um, 28%, 3% | 12.00 um, 0% and 0%, 1.615% | make floorplan-targets on T8 and P5, 1b535db |
| scan shift through every chain | every chain | 22 of 22 | make scan-shift on T8 and P5, d43e984 |
| four-state simulation, control outputs known after reset | all | 76 of 76 | make four-state on T8 and P5, 1b535db |
| mode switch on the routed partition: shortest fifo_wclk pulse, frames | 620 ps, none lost | 620.6 ps, 275 of 275 | make mode-switch-final on P5, 670df69 |
| cells, sqm_port (plan) | 19,000 | 12,911 synthesized, 16,251 placed with taps | run P5, a0e10d0 |
| cells, sqm_top (plan; locked ceiling 34,000) | 17,000 | 85,729 synthesized, 80,022 by the size check, 98,923 placed (open) | run T8, 892fc63 |
| top outline (2:1) | 2:1 | 401.8 x 200.9 um, channels 12 um | run T8, 892fc63 |

## What is closed and what is open

Closed: the specification, the reference and protocol models, the RTL (frozen), the testbench with
100% line and branch coverage at both levels, the mutation bars of both levels, the partition from
RTL to GDS with SIGNOFF PASS, its hand-off views (LEF, and Liberty at SS, TT and FF, each written in a
session of its own from constraints without a driving cell, with the forwarded clock's arcs
rewritten as combinational ones), the top's placement, clock tree and routing to GDS with the
partitions merged, its crossing list, the four-state simulation and the mode-switch result on the
routed partition.

Open (run T8, runs/third_full_pass.rst):

- Setup misses by 116.2 ps at SS in the merge tree (82 endpoints, FAST and SLOW): long wires at the
  end of the path, and a capture clock 81 ps early. The last repair ran on placement estimates;
  repair at global route is back in the flow since commit 1b535db, and has not been through a full
  run yet.
- Two scan hops miss hold by 0.6 ps at FF. In shift mode, hold misses by 30.4 ps at SS from
  apb_pwdata into the APB write register and by 40.2 ps at the scan_out[8] port; the flow repairs
  hold in FAST mode only.
- Clock slew reaches 271.7 ps at TT (limit 60 ps) on 46 pins, and the clock-gate enables up to 429
  ps at SS (limit 320 ps): a few clock-gate copies drive flops that lie about 90 um apart, since the
  copies were cut by count alone. Groups are held within 30 um since commit 233fdc1.
- The 20 scan_out ports are still driven by their scan_mode gates: timing-driven placement removed
  the new port buffers. They are kept since commit 1b535db.
- One DRC marker (V1.S.2, corner spacing between two V1 cuts) in the deck's 173 windows.
- core_clk reaches its sinks in 479 to 613 ps at SS with 134 ps of skew (130 ps at FF), against
  560 ps and 100 ps; T7 had 545 to 738 ps and 193 ps. The tree is the tool's H-tree from the root
  nets, with the clock gates split by placement and balanced against the free flops; the plan's
  trunk with one tap per column is not built.
- Flat timing in shift mode misses hold by up to 366.8 ps inside the partitions, on paths from the
  rx domain to the core domain, which the flat shift constraints time on the one scan clock.
- The top's cell count is far above the plan's 17,000 and above the locked ceiling of 34,000 (the
  size check allows 1.5 times that). The four test-and-set engines take about 9,900 cells each and
  the eight verdict queues about 3,100 each. No function was cut to reach the figure.
- The mode-switch bench uses the kit's zero-delay models, so it shows logical glitch-freedom only.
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
