Route 11: denser supply stacks over the carry columns
=====================================================

Route 9 failed the static drop at 3.83% on VDD and 3.72% on VSS against 3%, worst at the carry macros.
Over the carry columns the grid has no M6 straps, so a macro's current reaches its M4 pins from the M7
straps only through the stacks that join M5 to M7. Route 9 kept one stack in every 20 um of strap, about
a dozen per macro and net for the 11 mA that each carry macro draws. Route 11 keeps one in every 5 um;
nothing else changed. It was built by ``make final`` at commit ``b20198a``, first in a folder of its own
with 4 threads and then in the build folder with 8, which gave the same slacks. ``signoff run
signoff/oed.toml --record -j 8`` ran on it in 23 minutes.

.. image:: route_11_signoff/layout.png

Sign-off
--------

Every check passed, and antenna, frozen, rebuilt, levels, faults and record had nothing to judge::

    PASS  ir           2 of 2 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1367 s
            note: the deck ran on 160 of the die's 798 windows; --seed draws others
            note: 80811 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================  ==========================
figure (sign-off report)               route 9                     route 11
=====================================  ==========================  ==========================
static drop                            3.83% (26.8 mV)             1.64% (11.5 mV)
setup slack, func, SS / TT / FF        +57.1 / +174.3 / +236.0 ps  +60.4 / +204.4 / +264.6 ps
hold slack, func, SS / TT / FF         +6.3 / +6.8 / +5.1 ps       +10.2 / +8.0 / +5.8 ps
clock latency at SS, skew              291.8 ps, 38.1 ps           256.5 ps, 29.5 ps
port-register skew                     16.3 ps                     16.5 ps
clock-pin slew at TT                   36.3 ps                     36.4 ps
power, of it the memories              162.9 mW, 133.2 mW          161.8 mW, 133.2 mW
utilization                            53.8%                       53.5%
placed cells                           72,948                      71,026
=====================================  ==========================  ==========================

The extra stacks take 444 M6 tracks under their 74 rows across each column. The router still used at most
58% of the M6 tracks over bank 2 (``make final``, ``carry_columns_final.rpt``) and left no violation.
Global route had no overflow and +56.2 ps of setup at SS.

The drop and the power rest on the macros' Liberty power plus the specification's estimates, and the
macro timing on typical-only views, so those figures are estimates. The drc check ran the deck on a
sample of 160 windows of the die.

The project's own checks on the same layout (``make own_checks``): the four-state reset simulation passed
on the RTL and on the final netlist, the scan shift passed through all 16 chains, the gate-level workload
gave a latency of 10 cycles, the floorplan and scan check passed, and SLVT is 2.9% of the standard cells.
The bus plan as it then stood failed on seven items of five buses and on its column estimate at bank 2,
so the block is not signed off.

``make signoff`` from a fresh clone at commit ``191fc16`` rebuilt the same layout (the DEF is byte for byte
the same) and ran the command and the project's own checks in 23 minutes. The command gave
``SIGNOFF PASS oed: 29 passed``, with the record check now held to ``runs/signoff.csv``, and every own
check passed but the bus plan, so the target exits with an error.

Bus plan against the derived plan
---------------------------------

The bus plan was rewritten after this run, with length limits derived from the budgets and the routed
wire delay of this run, and with the capacity of each column counted by layer under the global
router's own adjustments. The check and ``make bus_timing`` were run on the same final DEF and
database (sha256 ``134d7f5aa0a46005``), and their reports are kept in ``route_11_signoff/``
(``bus_plan_final.rpt`` and ``bus_timing/``)::

    FAIL bank 2: context to VA: AL to VA: nets across 618, planned 0
    FAIL bank 2: carry read, pair A: banks 0 and 1 to CF: nets across 272, planned 0
    FAIL bank 2: routed tracks at the middle: between M2 152, between M4 349, between M6 225, over M6 1486; M2 in the spine 21.4% used
    PASS bank 2: nets across: 2108 against 3015 tracks for buses

=====================================  ==================================  ==================================
figure                                 plan before                         derived plan
=====================================  ==================================  ==================================
items failed                           7 of 5 buses, and the column count  36
tracks for buses over bank 2           2,007 (M6 only, 25% derate)         3,015 (M6 over, M4 and M6 spine)
CF to CS, longest bit and limit        109 against 100 um                  109 against 590 um
APB bridge to core                     146 against 120 um                  146 against 660 um
hops over their limits                 3                                   4 (pins to IN, three address and
                                                                           select hops)
=====================================  ==================================  ==================================

The layout was placed before the plan, which puts VA and PK in the centre and ST in channel B, so its
failures are the starting point that the bus plan (section Route 11, the starting point) records. No
layout has yet been built to the derived plan.
