# four of the nine logic cells in layout_slvt_over_limit.def are SLVT, above the 35% limit
export ASAP7_USE_VT = RVT LVT SLVT
export CORE_AREA = 2.160 2.160 22.160 10.800
