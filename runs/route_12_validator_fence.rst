Route 12: a fence for the validator in the centre spine (rejected)
==================================================================

Route 12 was route 11 with a placement region around the spine band of the centre, east of the
parse-state column (about 55 x 28 um), holding every register of the validator, so that the 760-bit
context from AL to VA would stay in the centre instead of crossing bank 2 in the spine. It was built in a
build folder of its own with 8 threads and stopped at global route.

==========================================  ==========  ==========
figure                                      route 11    route 12
==========================================  ==========  ==========
global route overflow (edges)               0           3
worst setup slack at global route, SS (ps)  +56.2       +21.2
nets across the bank 2 column               2,108       2,626
bus-plan length misses (placed hops)        3           7
==========================================  ==========  ==========

VA's registers moved into the fence, but the window's selects and the type-table address then ran longer,
more nets crossed bank 2, and global routing left three edges over. The fence was taken out again, and
the bus plan's misses on route 11 stay open.
