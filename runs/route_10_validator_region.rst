Route 10: a region for the validator (rejected)
===============================================

The routed check of the bus plan on route 9 found the 760-bit context from AL to VA running through the
spine under bank 2 on M4 and M2 (42% on M6 against the plan's 80%), because the placer had put VA's
registers in channel B beside PK. Route 10 kept the flow of route 9 and added a placement region over the
centre (between pair A and pair B, the full core height) holding every register of the validator, not
exclusive, so that AL to VA would become a short hop and the message bus from VA to PK would take the
crossing in the spine as the plan draws it.

It was built in a build folder of its own with 4 threads and stopped at global route.

=======================================  ==========  ===================
figure                                   route 9     route 10
=======================================  ==========  ===================
centre density after placement           not read    3.2%
pair B density after placement           not read    38.3%
global route overflow (edges)            0           81 (118 tracks)
worst setup slack at global route, SS    +46.5 ps    -228.9 ps
=======================================  ==========  ===================

The placer treated the region as a fence for every other cell as well: the centre emptied to 3.2% of its
free area while the window, the aligner and CF moved into the channels, which then overflowed. The
region was taken out again. The bus plan's misses on route 9 stay open; a guide that keeps VA in the
centre without pushing other cells out (a soft blockage over channel B for the validator only, or
placement padding) was not tried.
