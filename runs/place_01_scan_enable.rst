Placement 1: scan enable in the functional mode
===============================================

The first netlist of the whole RTL (41,299 cells, 11,917 registers) was swapped to scan flip-flops, stitched
into 16 chains and placed through detailed placement on the designed floorplan. Timing was read at the slow
corner with ideal clocks, placement parasitics, 5% derates and 30 ps of setup uncertainty.

Cause
-----

All 29 failing endpoints were scan-enable pins. The functional constraints left ``scan_en`` free with an
input budget of 470 ps, so its buffer tree to some 12,000 flip-flops had to settle within the rest of the
core period::

    context_path.fetch.fetched[124]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  848.6  883.1  -34.5 (VIOLATED)
    egress.port[240]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  837.3  838.3   -1.0 (VIOLATED)

The same report listed ``rst_n`` and ``presetn`` as inputs without an input delay.

Fix
---

The mode func now holds ``scan_en`` and ``test_mode`` low by case analysis, and its scan ports take no
share of the period. The layout flow reads ``constraints/flow.sdc``, which is the mode func with
``scan_en`` free again, so that repair still sees the shift paths. Both resets got an input delay of 0
against their own clock, under their existing bounds.

==============================  ===========  ===========
figure                          placement 1  placement 3
==============================  ===========  ===========
synthesized cells               41,299       46,427
worst setup slack (ps)          -34.5        +49.2
total negative slack (ps)       -147.4       0
failing endpoints               29           0
check_setup findings            2            0
==============================  ===========  ===========

Placement 2 lay between the two with ``scan_en`` held but the scan outputs still at 470 ps, and its worst
path was a scan output (+16.9 ps). The RTL changed between these runs, so the figures compare the
constraints only roughly.

Not checked
-----------

Clock tree, hold repair, routing and the fast corner were not run.
