Global route reserve
====================

With the platform's 25% reserve on M2 to M7, global routing left 44 gcell
edges one track over their adjusted capacity (mean usage 21%)::

    Total  7725944  1625745  21.04%  3 / 0 / 44
    [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.

The crowded edges are horizontal, in two places: the south band between
x = 320 and 412 um, where the placer put 754 packet port and 353 edge finder
cells under the macros, and the north middle beside the ck_core pin.

The reserve was cut to 15% in a pre-route hook (``flow/grt_layers.tcl``),
since the mean usage is far below it. That left 4 edges, at the pin edges of
maps 5 and 7 and beside the core clock pin. Moving the trunk root onto the
trunk row (run 005) took its double-width wires out of the north middle but
left 7 edges over, the same kind in the same places.

======  =========  ========
run     reserve    overflow
======  =========  ========
003     25%        44
004     15%        4
005     15%        7
======  =========  ========

Still open: the packet port's readout cells in the south middle.
