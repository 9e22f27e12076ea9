Routes 43 and 44: the new pipeline on the widened centre
========================================================

Route 43 is the first layout of the pipeline with the address stage AD, the registered writeback and
the per-pair bank select (RTL merged at commit ``abfaf01``, synthesis 53,210 cells at ``WINDOW_DEPTH``
5), on the floorplan of placement 43 (centre 103.5 um, pair B east, regions for CF, the
window and AL, the payload, the ingress store, the IN and OUT registers and the APB bridge) and with the
bus nets' layer ranges of route 42. It was built from synthesis to GDS with 4 threads at commit
``cf9b353`` (final DEF sha256 ``64b6b94216ce7e85``). Sign-off was not run.

Results
-------

========================================  ==========  ==========
figure                                    route 41    route 43
========================================  ==========  ==========
synthesized cells                         49,351      53,210
placed cells (flow report)                62,768      60,647
setup WNS, SS (flow, extracted)           +39.0 ps    +20.9 ps
hold WNS, SS / FF                         +16.8/+7.8  +25.2/+7.4
register skew, SS (flow's clock report)   23.9 ps     32.1 ps
port registers from the mean              10.1 ps     14.4 ps
hold buffers at global route              3,622       4,170
router violations                         0           0
bus-plan items passed                     96 of 137   104 of 122
========================================  ==========  ==========

The plan's items changed with the stations, so the counts are of different lists. Route 43 passes
every carry-read crossing of bank 2 (126 nets before), PK to ST (592 of 592 planned), the west-side
crossings of pins to IN, CF to CS and the buffer address, and M2 in every spine.

Misses and their causes
-----------------------

From ``route_43_pipeline_revision/bus_plan_final.rpt``::

    FAIL bank 1: nets of no bus: 530 in 37 groups, largest 358 from context_path.aligner.al_nbytes[] to context_path.aligner.al_placed[]
    FAIL carry writeback, pair A: all hops across bank 1: ... 83% in its areas, 83% on M6 over
    FAIL context address and controls: all hops across bank 1: ... 87% in its areas, 87% on M4/M6 between
    FAIL bank 1: APB: bridge to core: nets across 45, planned 0
    FAIL context select: ... bank select to CF 161 (longest 162), ... window write select 166 (longest 206) um

- The byte rotation of the payload (CS to AL's ``placed`` bits) was given to the payload group by the
  driver rule, because most of its inputs come from ``cs_payload``, so it was placed in channel A and
  358 rotated bits crossed bank 1 beside the 256 payload bits. The payload and ST groups are stations,
  whose registers now give no owner to the logic they feed.
- The layer hook ranged the writeback from its registers to the macros, but not the window's hop into
  those registers, which the new RTL added, nor the egress controls of the AD read enables (83% and 90%
  of the writebacks over the macros, 87% of the address controls in the spines). Both are ranged now.
- The APB core, placed free by HD, takes the 45 held bits across bank 1. Route 44 held it with the
  bridge at the south of the centre and missed setup at global route by 143.5 ps on
  ``apb_core.op_valid`` to ``ingress.head_select[1]``, whose 488 ps of logic is HD's issue decision. The
  core stays free and the plan gives the bridge to core hop a crossing of bank 1.
- Bank select, the window write select and AL to the table exceeded limits derived on route 11's
  worst paths. The limits were derived again on route 43's worst paths (``bus_timing_limits.rpt``,
  with route 11's delay per um), because the new RTL halved bank select's fan-out and changed the
  window's write path; the derivation is in the bus plan, section Length limits.
- Skew rose to 32.1 ps. The tree stage left 22.7 ps, and routing moved the ingress groups about 10 ps
  later than the bulk (407 to 418 ps against 389 to 407 ps), which the trim stage, working on the
  earliest groups and on threshold voltage, could not take back.

Route 44 (stopped at detailed routing) differed from route 43 only by holding the APB core with the
bridge; its global route missed setup by 143.5 ps as above and it was stopped.
