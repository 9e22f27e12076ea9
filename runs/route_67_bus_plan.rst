Route 67: the bus plan on release 1.4's layout, the aligner's placed mask and route 67's limits
===============================================================================================

No layout was made. Route 67's final database, DEF and SPEF (final DEF sha256 ``143bc66e705cb90f``),
the layout of release 1.4, were copied into the build folder and measured against the bus plan.
``make -n bus_timing`` listed every layout stage from synthesis, so the recipe's three commands were
run by hand on the copy, and the check was run by hand as the ``bus_plan`` recipe runs it::

    python3 scripts/bus_timing.py export --def build/route67/oed.def --plan scripts/bus_plan.toml --out build/route67/bus_timing
    BUS_TIMING_DIR=build/route67/bus_timing CORNER=SS LAYOUT_ODB=build/route67/oed.odb \
        LAYOUT_SPEF=build/route67/oed.spef FUNC_SDC=constraints/func.sdc $(REPORT) scripts/bus_timing.tcl
    python3 scripts/bus_timing.py limits --plan scripts/bus_plan.toml --dir build/route67/bus_timing
    python3 scripts/check_bus_plan.py --def build/route67/oed.def --plan scripts/bus_plan.toml --routed

The same limits command on a folder that held route 56's ``chains.rpt`` and route 67's ``hops.rpt``
wrote ``limits_route_56_rate.rpt``, the limits of route 67's worst paths at route 56's delay per um.
``make bus_plan_case`` was run by make. The reports are kept in ``route_67_bus_plan/``: the check as
``bus_plan_final.rpt``, the bad case's output as ``bus_plan_case.txt`` and the timing in
``bus_timing/`` (``chains.rpt``, ``hops.rpt``, ``paths.rpt``, ``limits.rpt``,
``limits_route_56_rate.rpt`` and ``pin_access.rpt``), all written by the project's scripts.
``bus_plan_final.rpt`` and ``limits.rpt`` were written last, with the plan of section Limits from route
67, and the other reports with the plan of section Placed mask.

Placed mask
-----------

Under the plan of release 1.4 the check passed 131 of 133 items on route 67. Besides the writeback
choice's select it failed the survey::

    FAIL survey: 8 or more nets over 100.0 um between one pair of units outside the planned buses: 39 nets named in 15 groups, 1 of them with 8 or more nets, 0 nets not named
         8 nets from context_path.aligner (context_path.aligner.al_placed_mask[] 8) to context_path.window (context_path.window.entry[].value[] 8, context_path.aligner.al_state[] 8), up to 119 um

``al_placed_mask`` chooses, for each ring byte, the placed payload or the carried ring in AL's result,
which is written into a window entry and returns to AL's state, so each of its 64 registers reaches
eight bits of all five entries. The plan had no hop for it. The window write select is the only hop
from AL to the window, and it names the entry, not the bytes, so the mask became a hop of its own in the
context select bus: 64 bits counted at their sources, to bits 0 to 511 of the entries, no station, M2
to M7. Its worst path on route 67 runs from ``al_placed_mask[36]`` to ``window.entry[0].value[288]``::

    context select|placed mask to the window | 911 | 138.7 | 23.7 | 191.3 | 99.6 | 1.01 M4 | 450 | 450 | ... 123 um, slack 300.1

Two INVx1 of the mask's fan-out take 100.6 and 99.1 ps, and the NOR2, OAI22 and AO32 of the append and
the entry's multiplexer 191.3 ps. The limit is 450 um at route 56's 1.01 ps/um (570 um at route 67's own
0.74 ps/um), and route 67's longest bit is 141 um.

==================================  ========================  ==========================
figure on route 67                  plan of release 1.4       present plan
==================================  ========================  ==========================
check items passed                  131 of 133                133 of 134
survey                              8 nets of the mask        passes
placed mask to the window           not in the plan           64 bits, 141 um of 450 um
writeback choice select             164 um against 120 um     164 um against 120 um
==================================  ========================  ==========================

Bank 0 and bank 3
-----------------

Against route 56 under the present plan, HD to AD now crosses bank 0 on 256 nets (279), its sideband
on 13 (19), IN to the sideband store on 2 (8) and the core to the operation register on 34 (51), and
the largest group of nets of no bus across bank 3 has 3 nets (30 from the skid entries). Route 64's
set-back of repeaters that stand across a carry column and its move of the skid entries east of bank 3,
both after global placement, are the cause. ``make bus_plan_case`` passed, the check failing on the bad
case exactly as ``tests/cases/bus_plan_bad.expected`` says.

Limits from route 67
--------------------

Route 67 was taken as the layout of release 1.4 when this was run (the release became route 68, the clean build of the same inputs), so the delay per um and every limit were derived again on it by
the method of route 56's record. The three commands above were run again into a fresh folder
(``build/route67/bus_timing_r3``), and ``chains.rpt``, ``hops.rpt``, ``paths.rpt`` and
``pin_access.rpt`` came out identical to the first run::

    layer  chains  spacing um  ps/um median  upper quartile  range
    M4          4          92          0.68            0.74  0.50 to 0.81
    M6         10          92          0.50            0.59  0.38 to 0.85

The method takes the upper quartile on as many chains as there are and sets no lower count, and route
56's M4 figure was the third of three chains, so both of route 67's figures were used as they are.
Every one of the 53 limits moved and was written into the plan. The 47 hops charged at the M4 figure
rose, the six carry reads and writebacks charged at M6 fell to 950 to 1,080 um (1,130 to 1,320), and the
placed mask rose from 450 to 570 um. The writeback choice's select rose from 120 to 320 um on route 67's
worst path of the select, which runs 128 um from ``context_path.window.entry[2].session[3]`` to
``context_path.writeback.bus[1].data[534]`` with no hold buffer::

    writeback choice|window state to the writeback registers | 911 | 88.3 | 37.5 | 481.5 | 61.4 | 0.74 M4 | 320 | 320 | ... 128 um, slack 102.6

The limits command run again with the new plan marks no limit that the plan differs from, and the
check passed every item::

    BUS PLAN PASS

==================================  ========================  ==========================
figure on route 67                  route 56's limits         route 67's limits
==================================  ========================  ==========================
delay per um, M4 and M6             1.01 and 0.49             0.74 and 0.59
check items passed                  133 of 134                134 of 134
writeback choice select             164 um against 120 um     164 um against 320 um
placed mask to the window           141 um of 450 um          141 um of 570 um
==================================  ========================  ==========================

``make bus_plan_case`` passed again, its output unchanged. The bus plan's entry in the pending list
was removed, since nothing under it fails.

Not checked
-----------

The select now meets its limit only because route 67's worst path of the select has no hold buffers,
where route 56's had three (265.2 ps of buffering, 120 um). A layout whose hold repair buffers the
select again can miss it, and the station that would cure that was not built. The M4 figure rests on
four chains and the M6 figure on 10. The check was not run on route 56 with route 67's limits, and route
56's longest bits were compared with them from route 56's kept report alone. The mask's path back into
AL's state is on no hop. The sign-off command was not run, and no layout was made under the present
plan.
