Pins of release 1.1
===================

The LEF and pin-order files of release 1.1 (commit ``ab39a1b``, route 41, final DEF sha256
``8304a17af21b8121``) were not kept, and the neighbours placed their wires on them. Their pins are now
kept as ``tests/fixtures/pins_release_1.1.txt``, written by ``make pin_list`` (``scripts/pin_list.py``) from
the database of a clean checkout of ``ab39a1b`` run only as far as the stage after which no pin moves.
``make pin_compare`` compares the abstract of any later layout with it.

Where the pins are placed
-------------------------

``flow/pins.tcl`` runs at the floorplan as the stock flow's ``FOOTPRINT_TCL``. It places ``clk`` and
``rst_n`` at fixed positions and the other pins by groups, regions and order. The IO placement stage
(``3_2_place_iop``) skips its own pin placement when ``FOOTPRINT_TCL`` is set, but its script first
removes the variables that do not belong to the placement stage and then tests
``FOOTPRINT_TCL``, which is gone by then. So it runs ``place_pins -hor_layers M4 -ver_layers M5`` again,
within the regions and order that the database keeps from the floorplan, and it writes new positions for
every pin but ``clk`` and ``rst_n``. Its log of route 47 shows the same six groups and regions::

    place_pins -hor_layers M4 -ver_layers M5
    [INFO PPL-0067] Restrict pins [ scan_in[10] scan_in[11] ... ] to region 286.84u-313.84u at the BOTTOM edge.
    [INFO PPL-0012] I/O nets HPWL: 35690.78 um.

No stage after it moves a pin. ``scripts/pin_compare.py`` compared the DEF of each stage's database with
the final DEF of the same layout:

=========================================  ==========  ==========  ==========  ======
first                                      west equal  east equal  south eq.   straps
=========================================  ==========  ==========  ==========  ======
route 47, floorplan                        0 of 301    0 of 594    2 of 130    70
route 47, IO placement (3_2_place_iop)     301         594         130         70
route 47, global placement, placement,     301         594         130         70
clock tree and global route, each
release 1.1 rebuilt, floorplan             0 of 301    0 of 594    2 of 130    70
release 1.1 rebuilt, IO placement          301         594         130         70
=========================================  ==========  ==========  ==========  ======

At the floorplan of route 47 every west pin lies 38.160 um and every east pin 44.784 um further south
than in the final DEF, and the south groups 1.680 um west to 6.672 um east of their final positions. Only
``clk`` and ``rst_n`` keep their place. A pin list taken from the floorplan would therefore have been
wrong, so the list is taken after IO placement, and ``make pin_list`` reads ``global_place.odb`` unless
``PIN_ODB`` names another database.

The run
-------

The repository was cloned into a folder of its own and checked out at ``ab39a1b``, with the build folder a
link to an empty folder of its own. Synthesis was not run again, because the synthesis script sets its own
thread count above the 4 of this run. The synthesized netlist of the route 41 build that was kept was put
into the build folder, with its file of checksums. Its synthesis inputs have the same checksums as those
of ``ab39a1b``, and so do the floorplan's, so make took the netlist as current. Then:

- ``make THREADS=4 SIDE_THREADS=4 floorplan`` in the clone took 19 s, without synthesis.
- The stock flow's ``do-3_1_place_gp_skip_io do-3_2_place_iop``, with the settings of the clone's
  ``global_place`` target and ``NUM_CORES=4``, took 3 s.
- ``make pin_list`` in this checkout, with ``PIN_ODB`` at the clone's ``3_2_place_iop.odb`` and
  ``PIN_LIST`` at the fixture, wrote the list.

The list holds 301 west, 594 east and 130 south pins and 70 supply straps. Against the final DEF of route
41, from the same kept build::

    PINS EQUAL: 1095 compared, 1095 equal, 0 differ

The check
---------

``make pin_compare_case`` exchanges ``s_axis_tdata[0]`` and ``s_axis_tdata[1]`` in a copy of the list and
passes only when the comparison exits 1 and reports exactly these two pins
(``tests/cases/pin_compare_bad.expected``)::

    west: 301 and 301 pins, 299 equal, 2 differ (position 2, order 2), moved along the edge by -0.096 to +0.096 um
      s_axis_tdata[0]: y 93.708 -> 93.804, order 46 -> 47
      s_axis_tdata[1]: y 93.804 -> 93.708, order 47 -> 46
    PINS DIFFER: 1095 compared, 1093 equal, 2 differ

By hand, a pin moved to M6, a list with a pin taken out, an unreadable number, an order column that does
not follow the positions, a missing file and a DEF pin with a ``MASK`` keyword were each tried once. The
layer change was reported as a difference (exit 1), and each of the others ended as an error (exit 2).

Not checked
-----------

- Synthesis of ``ab39a1b`` was not repeated. The list rests on the kept netlist, and its agreement with
  route 41's final DEF on every pin is what shows it to be release 1.1's.
- The comparison matches signal pins by name and supply straps by their count from the west. A pin list
  from a layout with different ports would show the added or removed pins, but that case was not tried.
- The double pin placement is left as it is. No hook of the floorplan reads a pin position, and the
  station regions, which read the east pins, are set before global placement and so after IO placement.
