Clock trunk and lane trees
==========================

The first clock tree stage builds the designed ck_core trunk (root, two half
buffers and ten taps, one per lane pair, on one row 66 um above the core's
south edge), hangs every core sink on the tap of its lane pair, holds the
fifteen SRAM clock pins back, and gives the tree builder the tap nets and
twenty lane roots. After the tree each SRAM clock pin joins the nearest leaf
of its column's register tree.

The netlist still has the behavioural clock gates (a latch and an AND gate)
and the clock muxes merged into OA222 cells, so the gated branches are not
seen as gates and are left unbalanced.

=========  ======  ==========  =========  =======
clock      pins    early (ps)  late (ps)  skew
=========  ======  ==========  =========  =======
ck_core    17129   254.8       399.6      144.8
rck0-19    ~257    152-242     169-259    10-26
=========  ======  ==========  =========  =======

The trunk's own stages at SS, from the placement estimate::

    trunk_root    A 47.6  Y 72.5
    trunk_half_*  A 127.8 Y 169.8
    trunk_tap_*   A 173.6-193.3  Y 197.4-228.7
    lane_root_*   A 71.0  Y 92.1-94.9

The latest ck_core pins are all behind the deskew entry gates
(``u_deskew.g_lane[8].g_entry[1].entry_word[24]``), and the ungated sinks
start 25 ps after their tap. The lane trees are balanced to within 26 ps but
reach 170 to 260 ps, so the lane captures need hold buffers against the
150 ps minimum input delay.

Setup misses by 235 ps and hold by 170 ps at ``_21472_/C1``, the clock gating
check of the OA222 that stands for the core clock mux. Hold repair added
16,070 buffers, most of them on paths into the gated entry registers.

Both misses belong to the behavioural gates and mux, which the RTL replaces
with ICGx1 and an instantiated AO22 and inverter. The trunk stays as built;
the gated branches are listed to the tree builder by their GCLK nets once
the gates are cells.
