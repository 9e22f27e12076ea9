Runs
====

Every run went from the synthesized netlist through scan swap, stitching and detailed placement on the
designed floorplan. Slacks are at SS with ideal clocks and placement parasitics. The RTL changed between
placements 1 to 5, and a netlist figure marked as not kept was overwritten before it was read.

===========  ==================  =============  ======  ======  ==============  ========  =======  ===========  ==================================
run          stage reached       netlist cells  WNS ps  TNS ps  hold ps, ideal  overflow  DRC      utilization  record
===========  ==================  =============  ======  ======  ==============  ========  =======  ===========  ==================================
placement 1  detailed placement  41,299         -34.5   -147.4  +7.8            not run   not run  49.9%        ``place_01_scan_enable.rst``
placement 2  detailed placement  not kept       +16.9   0       not read        not run   not run  not read     ``place_01_scan_enable.rst``
placement 3  detailed placement  46,427         +49.2   0       -11.8           not run   not run  not read     ``place_01_scan_enable.rst``
placement 4  detailed placement  not kept       +66.3   0       not read        not run   not run  50.8%        ``place_04_supplies_and_grid.rst``
placement 5  detailed placement  46,890         +60.2   0       -12.0           not run   not run  not read     ``place_04_supplies_and_grid.rst``
placement 6  detailed placement  46,890         +25.6   0       +8.7            not run   not run  50.8%        ``place_06_reset_pin.rst``
placement 7  detailed placement  46,890         +87.4   0       +7.7            not run   not run  50.8%        ``place_07_scan_sizing.rst``
placement 8  detailed placement  49,095         +79.7   0       -3.1            not run   not run  51.5%        ``place_08_window_depth.rst``
===========  ==================  =============  ======  ======  ==============  ========  =======  ===========  ==================================
