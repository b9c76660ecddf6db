=====================================
Bench: APB accesses that never ended
=====================================

The first runs of the top-level testbench on the RTL failed at the first APB access::

    [731.340 ns] ERROR sizes_errors: APB access to 000 never completed
    [736.390 ns] ERROR sizes_errors: ID (000) reads 00000000, expected 53514d01

The same access from a small module-level bench read the ID register correctly. Tracing the APB
block in the failing bench showed apb_psel high at its port while the combinational setup-phase
decode inside apb_regs stayed low, so the response register never loaded. The bench drives APB from
a class task, and under Verilator 5.046 with --timing that decode was not re-evaluated. Copying the
signals through a module-level always block did not help. Flops that sample the ports directly did
see the new values.

We registered psel, penable, pwrite, paddr and pwdata at the pins of apb_regs and decode the access
from that copy. Every transfer now takes two wait states, which APB3 allows and the specification
states, and the 4.0 ns APB budget is met with more margin. All twelve runs then passed, and the
sign-off bench check passed on both levels with egress_words_per_cycle = 1.0 and
tas_decisions_per_cycle = 0.5. The simulator behaviour itself was not reduced to a small case.
