Route 56: the bus plan's wire delay, limits and writeback choice select
=======================================================================

No layout was made. Route 56's final database, DEF and SPEF (final DEF sha256 ``e06efda71e1d9164``),
the layout of release 1.3, were measured again for the bus plan. ``make -n`` listed every layout stage
from synthesis in this build, so the recipes of ``make bus_timing`` and ``make bus_plan`` were run by
hand on the same files, and ``make bus_plan_case`` was run by make. The reports are kept in
``route_56_bus_plan/``: the check as ``bus_plan_final.rpt``, the bad case's output as
``bus_plan_case.txt`` and the timing in ``bus_timing/`` (``chains.rpt``, ``hops.rpt``, ``paths.rpt``,
``limits.rpt`` and ``pin_access.rpt``), all written by the project's scripts.

Wire delay and limits
---------------------

The limits still used route 11's delay per um. The same chain rules on route 56 give::

    layer  chains  spacing um  ps/um median  upper quartile  range
    M4          3         101          0.74            1.01  0.45 to 1.01
    M6         19          57          0.40            0.49  0.34 to 0.79

Every limit was derived again from these figures on route 56's own worst paths and written into the
plan. All but two moved (the Winterthur-OED bus plan, section Length limits, gives both figures of
every hop). Most rose, the carry reads and writebacks to 1,130 to 1,320 um, and four fell because their
worst paths carry more launch, logic or buffering than route 43's did, among them the buffer address
and controls (320 to 250 um) and the bank select to CF (270 to 250 um). Route 56's longest bit stays
within the new limit on every hop.

Writeback choice select
-----------------------

The survey of release 1.3's plan failed on 11 nets of the writeback choice's select::

    FAIL survey: 8 or more nets over 100.0 um between one pair of units outside the planned buses: ...
         11 nets from context_path.window (...) to context_path.writeback (...), up to 271 um

The plan now holds the select as a fan-out from its 111 source registers to the 1,268 pins of the
writeback registers and their clock gates, with no station, on M2 to M7. The check judges a hop's
own layers for it, and the bad case was given layers that its wire leaves, so its expected text
gained three lines. Its worst path, listed cell by cell in ``paths.rpt``, runs from
``context_path.window.tag_session[17]`` to ``context_path.writeback.bus[0].data[202]``::

    writeback choice|window state to the writeback registers | 911 | 69.4 | 21.7 | 424.9 | 265.2 | 1.01 M4 | 120 | 120 | ... 18 um, slack 100.8

The choice's logic takes about 336 ps and the bit's multiplexer 89 ps, and the buffering is the
select's tree (126 ps), three hold buffers before the register (67 ps) and the choice's own repeaters
(55 ps). The limit of 120 um is less than the 164 um that the select spans on route 56 and about the
120 um that it would span with every source at one point, so the plan lists a station, which changes
the writeback rule, as the select's open item.

=====================================  ========================  ==========================
figure                                 release 1.3's plan        present plan
=====================================  ========================  ==========================
delay per um, M4 and M6                1.25 and 1.05 (route 11)  1.01 and 0.49 (route 56)
check items passed on route 56         120 of 126                124 of 130
survey                                 11 nets of the select     passes
writeback choice select                not in the plan           164 um against 120 um
=====================================  ========================  ==========================

The other five misses are unchanged (signoff/pending, key ``bus_plan``). ``make bus_plan_case``
passed: the check failed on the bad case exactly as ``tests/cases/bus_plan_bad.expected`` says.

Not checked
-----------

The M4 figure is the slowest of three chains, and the M6 figure is less than half of route 11's and of
route 50's (0.90 ps/um on 25 chains), so the raised limits rest on few measurements. The station's
limits are estimates from route 56's worst path and were neither built nor placed. The select's lines
(one for each entry and a write valid for each pair) were traced from the final DEF with the check's
netlist reader in a session whose script was not kept. HD's read claim into the choice is on no hop.
The check was run once by hand on route 56's placed DEF, where the select's layers print NOT JUDGED and
its length fails at 164 um as on the final DEF, and that report was not kept. No layout was made under
the present plan.
