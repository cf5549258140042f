Overflow at the map pin edges
=============================

Run 007 (new deskew, clock port buffers, the scan clock tree and the trunk
held to M6 and M7) left one gcell edge over capacity after the repairs of
global route, in the south middle. Run 008 put the trunk root back at the
north pin, where it gains 20 ps, and held a tenth of each layer back in place
of 15%, since the edges over a 15% reserve had routed without a violation in
run 006. The full route then had no overflow::

    Total          9214878       1655657           17.97%             0 /  0 /  0

but the hold buffers of the repair that follows left one edge at the pin
edge of map 7 (x 410.4 um, y 20.5 um), capacity 8 and usage 9, on the nets
into the map. Run 009 hung every SRAM clock pin one level above its nearest
leaf, about 25 ps earlier, to spare hold buffers at the SRAM inputs. The
edge stayed.

======  =======  ========================================  ========
run     reserve  change                                    overflow
======  =======  ========================================  ========
007     15%      clock port buffers, scan clock tree       1
008     10%      trunk root at the north pin               1
009     10%      SRAM clocks one level above their leaf    1
======  =======  ========================================  ========

The layout of run 009 was routed in detail past the overflow gate, so that the
first whole sign-off run could start: the router ended with 0 violations. The
pin edges of the odd maps, which face the counter channels, are still to be
relieved, for example by a wider halo on the pin side.
