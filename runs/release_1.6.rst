Release 1.6
===========

Release 1.6 is commit ``bac0966``, whose layout is route 76, the clean build of its inputs (final DEF
sha256 ``efa251446d1af494``). Against release 1.5 the layout carries 49 groups of 19 spare cells, placed
and fixed between the IO placement and global placement, and a stage after the setup recovery routes
again the carry bits that crossed a column through its spine. A stage on the final database makes a
change in metal alone from a change list, and the sign-off command's ``frozen`` check holds it to the
database that it starts from (run record Routes 71 to 76: spare cells; the Winterthur-OED
specification, section Spare cells; the Winterthur-OED integration notes, section Metal-only changes).

Record run
----------

``signoff run signoff/oed.toml --record -j 8`` ran on route 76's build, whose flow and sign-off
configuration are those of commit ``85a5174``, and wrote ``runs/signoff.csv``, which commit ``69fe8f2``
adds::

    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

make signoff from a clean checkout
----------------------------------

The first ``make signoff``, in a fresh clone of ``69fe8f2`` with the lock beside it and an empty build
folder, rebuilt route 76 to the same final DEF (sha256 ``efa251446d1af494``) and gave SIGNOFF PASS with
29 passed, the record among them. Of the project's own checks the shift simulation failed: its trace
counted the 98 spare flip-flops among the scan flip-flops that must be on a chain::

    15601 scan flip-flops, 15503 on chains, 15503 stitched
    FAULT 98 of 15601 scan flip-flops are on no chain
    SCAN PASS
    SCAN SHIFT FAIL

Every chain shifted, and every other own check passed in that run. Commit ``bac0966`` leaves the spares
out of that count and fails the trace when a spare is on a chain. On that run's final netlist the trace
then passed (15,503 on chains, 98 spares), and on a copy with a chain flip-flop renamed as a spare it
failed (``FAULT spare flip-flop spare_99_flop0 is on chain 15``).

The second ``make signoff``, exactly as the README gives it (the Makefile's default of 8 threads), in a
fresh clone of ``bac0966`` with the lock beside it and an empty build folder, rebuilt route 76 to the
same final DEF (sha256 ``efa251446d1af494``), ran the sign-off command, the project's own checks and the
metal-only change with its checks in about 53 minutes, and no step failed (its log holds no error of make)::

    [INFO FLW-0959] 49 spare groups of 931 cells placed and fixed
    [INFO FLW-0954] 30 copies merged onto 22 cells, setup at SS from 86.0 to 86.1 ps, hold at FF from 10.0 to 9.9 ps
    [INFO FLW-0949] setup at SS from 86.0 to 90.4 ps, hold at FF from 10.0 to 9.9 ps, 2 hold buffers removed
    [INFO FLW-0972] 11 carry nets through a spine routed again, setup at SS from 90.3 to 90.5 ps, hold at FF from 10.0 to 10.0 ps
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (RTL, RTL with strict gates, final netlist; s_axis_tready rose 259 clk cycles after rst_n release)
    15503 scan flip-flops, 15503 on chains, 15503 stitched; 98 spare flip-flops
    SCAN SHIFT PASS (1428 shifts of every chain at 10 ns)
    FIGURE latency_max_cycles 11 (latency bound 14.0 cycles, pass)
    FLOORPLAN PASS (16 chains of 86 to 1028 flip-flops, 15503 scan flip-flops, 98 spare flip-flops off the chains)
    VT PASS: 2981 of 66056 standard cells are SLVT, 4.5% against at most 35%
    SPARES PASS (49 groups, 931 cells, 1.43% of 65,125 logic cells; farthest logic cell outside the spines 25.7 um)
    BUS PLAN PASS
    [INFO FLW-0970] 5 pins connected, 4 nets routed again, setup at SS from 90.5 to 90.5 ps, hold at FF from 10.0 to 10.0 ps
    PASS  frozen       5 of 5 items passed
    SIGNOFF PARTIAL oed_metal (not signed off): 3 passed

So one ``make signoff`` from a clean checkout of release 1.6 gives SIGNOFF PASS, every own check passes
with the spares placed as the specification plans them, and the trial change passes ``frozen``,
``equiv`` and ``slack``: the block is signed off on route 76.

Release run
-----------

``signoff run signoff/oed.toml --release -j 3 --out /var/cache/rel16_release`` on route 76's build gave::

    PASS  record       26 of 26 items passed
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Metal-only change
-----------------

``make metal_change_signoff``, which ``make signoff`` runs, applied ``eco/neutral_pair.txt`` (an inverter
pair of spare group 31 on the data input of ``packer.verdict[4]``) to the rebuilt final database, routed
the 4 touched nets again with no router violation, and ran the sign-off command's ``frozen``, ``equiv``
and ``slack`` checks with ``signoff/oed_metal.toml`` in its own ``--out``::

    [INFO FLW-0970] 5 pins connected, 4 nets routed again, setup at SS from 90.5 to 90.5 ps, hold at FF from 10.0 to 10.0 ps
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.941 setup_slack_ns=0.097703 hold_slack_ns=0.009727
    SIGNOFF PARTIAL oed_metal (not signed off): 3 passed

The frozen check found 0 changes of the base layers, pins, pin order, outline and logic, and counted 0
cells added, removed, resized or moved and 4 nets routed again.

The bad list ``tests/cases/metal_change_add.txt``, the same pair with one more inverter added beside
the group, ran in the clone of ``69fe8f2`` on its rebuilt final database (the list was copied there
before it was committed), with ``METAL`` and ``METAL_VARIANT`` of its own, and the frozen check failed
it::

    make metal_change THREADS=4 METAL_CHANGE_LIST=tests/cases/metal_change_add.txt METAL=build/oed/metal_add METAL_VARIANT=metal_add
    signoff run signoff/oed_metal.toml -D metal=build/oed/metal_add --only frozen -j 2 --out build/oed/metal_add/signoff
    FAIL  frozen       4 of 5 items passed, 162 s
            fail base_layers: 2 changes: FILLER_186_4333 (DECAPx10_ASAP7_75t_L gone from 235.818 52.38 R0), eco_added_inv (INVx2_ASAP7_75t_L new at 236.034 52.38 R0)
    SIGNOFF FAIL oed_metal (not signed off): 0 passed; failed: frozen

The list ``tests/cases/metal_change_move.txt``, which moves the pair's second inverter by a row, did not
reach the check: the spares are fixed, and the database refused the move (``ODB-0359``, attempt to change
the origin of a fixed instance), so the stage stopped with an error.

The stage made no command-line setting of its own redo a layout stage in these runs. Before commit
``b9d416d`` the same call on route 76's build redid every stage from synthesis, because the names of the
settings that leave the layout alone were matched by make patterns with two %, and that run was stopped;
it rebuilt the same synthesized netlist and the same merged database as route 75 before it was stopped.

CI
--

``.ci/run`` in a clean clone of ``5b24042`` (the release commit and the bad change list), with an
environment holding only ``PATH``, ``HOME`` and ``TERM``, ran ``make ci`` and gave::

    ci: 15 passed, 0 failed
    real    8m34.446s

Later commits change documents alone.

DRC
---

The drc check draws 160 of the die's 798 windows, and a run without ``--seed`` draws the same 160 each
time, as in the record run, ``make signoff`` and the release run, which all passed it. ``signoff run
signoff/oed.toml --only drc --seed N -j 3``, each with its own ``--out``, ran on route 76's final GDS for
seeds 2 to 11, and every draw passed with no violation (79,659 to 84,710 markers of rules that stock
blocks break too; the default draw of the release run had 83,617).

``scripts/drc_windows.py`` places the windows of the default draw and the ten seeded draws::

    covered: 476 of 798 windows, 155 of them placed by that centre alone

The die is not covered: 322 windows of route 76 have not run the deck. The default draw and seeds 2 to 7
covered 417. Release 1.5's 17 draws covered
552 windows of route 70, and the first five draws cover 373 windows here as they did there.

Views
-----

``make views views_check_case port_registers`` and then ``make pin_list PIN_ODB=build/oed/final/oed.odb``
ran in the clean clone of ``bac0966`` on route 76 after its ``make signoff``, and no layout stage ran
(the setting on the command line no longer redoes the stages). Every view was built and read back, each
read-back failed on its broken copy as ``tests/cases/views_bad.expected`` lists, and ``make pin_compare``
found every pin equal to release 1.3's list::

    PINS EQUAL: 1095 compared, 1095 equal, 0 differ

Every view has the checksum of the views of route 76 built at commit ``9c7443d`` (run record Views of
route 76, read back) but the GDS, whose bytes differ and which KLayout's layout comparison
(``LayoutDiff`` with smart cell mapping) found equal as a layout. The
abstract, both pin-order files and the delivered SDCs have release 1.5's checksums, so neither neighbour
must read the pin order again.

Not run
-------

The sign-off command did not run on routes 71 to 75, and a whole sign-off run of the metal-only change's
configuration (beyond ``frozen``, ``equiv`` and ``slack``) was not made. No functional change was made
on the spares. The list that moves a spare did not reach the frozen check, because the stage stops on
it. ``make bus_timing`` did not run on route 76, so the bus limits are route 67's as in release 1.5.
Releases 1.1 to 1.5 keep their commits, and none was rebuilt for release 1.6.
