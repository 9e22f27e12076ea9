Route 67: the bus plan on release 1.4's layout and the aligner's placed mask
============================================================================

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
``limits_route_56_rate.rpt`` and ``pin_access.rpt``), all written by the project's scripts with the
plan of this record.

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

Not checked
-----------

The mask's limit rests on route 67's worst path while every other limit rests on route 56's. On route
67's worst paths at route 56's delay per um, 21 limits would fall (IN to the sideband store from 420 to
330 um the most) and route 67's longest bits stay within all of them, and the writeback choice's select
would rise from 120 to 270 um, on a path of 128 um with 27.4 ps of buffering. The plan's limits were not
changed for these. The mask's path back into AL's state is on no hop. The sign-off command was not run,
and no layout was made under the present plan.
