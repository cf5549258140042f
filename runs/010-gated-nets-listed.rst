Gated nets listed to the tree builder
=====================================

Sign-off of run 009 found 229 clock pins over the 320 ps slew limit, all
behind the deskew's new output gates, whose AND cells drive 32 flops each
across the north band. Run 010 (a separate build folder, while sign-off ran)
listed the output nets of every gating cell on a clock net to the tree
builder, so that they get buffers of their own.

The gated trees were then built alone and not balanced against the rest:

=========  ===============  ===============
clock      run 009 skew     run 010 skew
=========  ===============  ===============
ck_core    314 ps           235 ps
rck0-19    10-26 ps         74-106 ps
=========  ===============  ===============

The router's own tree repair (``repair_clock_tree -max_skew 40``) took ck_core
from 250 to 243 ps and the lanes by a few picoseconds, and kept nothing more.
The hook lists only the GCLK nets of integrated clock gates again, so the
behavioural gates stay sinks of their trees until the RTL has ICG cells.
