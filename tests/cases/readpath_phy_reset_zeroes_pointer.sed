# rst_phy_n zeroes the write pointer with the core reset, where the design holds it
s/^    if (!lane_core_rst_n) begin$/    if (!lane_rst_n) begin/
