===================
Hand-off of run M7
===================

``make handoff HANDOFF_RUN=M7`` ran in run M7's clone of commit e109aee (release 1.0) on its own
final databases (the ECO stage of both levels and the partition's views), after both release runs.
It wrote 46 files in build/handoff, each listed in build/handoff/MANIFEST with its level, kind,
corner, mode, run, size and sha256, at most two sessions side by side at two threads each, in
1,714 s:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Part
     - Wall time
     - What it did
   * - handoff-views
     - 11 s
     - GDS, netlist and SPEF of both levels, the partition's LEF and Liberty copied, the top's
       abstract LEF written
   * - handoff-sdc
     - 174 s
     - six constraint sets (three modes a level) written from the routed databases
   * - handoff-sdc-check
     - 129 s
     - each set read back in a fresh session on the hand-off views and the kit only
   * - handoff-sdc-bad
     - 26 s
     - three broken copies (a missing pin, a sourced helper, lost derates), each failed
   * - handoff-liberty
     - 245 s
     - the top's timing models at SS, TT and FF for the fast and the slow mode, each corner in a
       session of its own, compared by mode, and every Liberty file read back
   * - handoff-clocks
     - 1,129 s
     - the insertion tables of every clock, one sta session a mode and corner
   * - handoff-manifest
     - 0 s
     - the manifest

What it printed on reading back:

.. code-block:: text

   SDC READ PASS sqm_port sqm_port_fast
   SDC READ PASS sqm_port sqm_port_slow
   SDC READ PASS sqm_port sqm_port_shift
   SDC READ PASS sqm_top sqm_top_fast
   SDC READ PASS sqm_top sqm_top_slow
   SDC READ PASS sqm_top sqm_top_shift
   SDC READ FAIL sqm_port sqm_port_fast_pin: read_sdc: [WARNING STA-0363] pin '_18042_/B2_missing' not found.
   SDC READ FAIL sqm_port sqm_port_fast_source: line 6, continuations joined, is not an SDC command: source /opt/signoff/sdc.tcl
   SDC READ FAIL sqm_port sqm_port_fast_derate: setup WNS 99.2 ps, the project's constraints give 57.7 ps
   compare_models: 1057 pins, 345 with the same arcs in both
   MODELS DIFFER
   MODEL READ PASS sqm_port_fast.lib: cell sqm_port, 406 pins
   MODEL READ PASS sqm_port_slow.lib: cell sqm_port, 406 pins
   MODEL READ PASS sqm_port_typical.lib: cell sqm_port, 406 pins
   MODEL READ PASS sqm_top_fast_FF.lib: cell sqm_top, 1090 pins
   MODEL READ PASS sqm_top_fast_SS.lib: cell sqm_top, 1090 pins
   MODEL READ PASS sqm_top_fast_TT.lib: cell sqm_top, 1090 pins
   MODEL READ PASS sqm_top_slow_FF.lib: cell sqm_top, 1090 pins
   MODEL READ PASS sqm_top_slow_SS.lib: cell sqm_top, 1090 pins
   MODEL READ PASS sqm_top_slow_TT.lib: cell sqm_top, 1090 pins

The fast and slow models differ in their arcs at every corner, so both are handed off. The
clock tables' figures are in doc/integration.rst (Clock insertion); core_clk reads 481.0 to 556.8
ps at SS on every sink, as make clock-tree does on the sign-off run's parasitics.
