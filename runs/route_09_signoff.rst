Route 9: first full sign-off
============================

Route 9 is route 8 with the reset ports timed against their clocks (the input delay of ``rst_n`` no
longer carries the reference register's latency) and the APB control pins moved east of the parse-state
column. Placement moved with the new constraints, and global routing first left one gcell edge over by
one track at (155, 7) um, above the bottom parse-state macro, where the control pins had to climb past
it. With the pins east of the column it routed with no overflow and no router violation. The layout was
built by ``make final`` at commit ``19a52bf``, and ``signoff run signoff/oed.toml --record -j 8`` ran on
it in 23 minutes.

.. image:: route_09_signoff/layout.png

Sign-off
--------

27 checks passed, ``ir`` failed, and antenna, frozen, rebuilt, levels, faults and record had nothing to
judge. The report's lines for the miss::

    FAIL  ir           0 of 2 items passed, 999 s
            fail drop/VDD: 3.8293 % (at most 3), 26.8 mV at context_path.banks[3].context_bank.carry_low.macro (308.711, 160.056)
            fail drop/VSS: 3.715 % (at most 3), 26 mV at context_path.banks[2].context_bank.carry_high.macro (245.461, 44.064)
    SIGNOFF FAIL oed (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  =========================
figure (sign-off report)            route 9
==================================  =========================
setup slack, func, SS / TT / FF     +57.1 / +174.3 / +236.0 ps
hold slack, func, SS / TT / FF      +6.3 / +6.8 / +5.1 ps
clock latency at SS, skew           291.8 ps, 38.1 ps
port-register skew                  16.3 ps
clock-pin slew at TT                36.3 ps
power, of it the memories           162.9 mW, 133.2 mW
static drop, VDD / VSS              3.83% / 3.72%
utilization                         53.8%
placed cells                        72,948
==================================  =========================

The drop is worst at the carry macros, which draw 8 mW each on top of their Liberty power. Over the carry
columns the grid has no M6 straps, so a macro's current reaches its M4 pins from the M7 straps only through
the stacks that join M5 to M7, and route 9 kept one stack in every 20 um of strap, about a dozen per
macro and net. The fix for the next run keeps one in every 5 um.

The project's own checks on the same layout: the scan shift passed through all 16 chains, the gate-level
workload gave a latency of 10 cycles, the SLVT share is 3.1% of the standard cells, and the bus plan
failed on seven items of five buses (the bus plan document records them).
