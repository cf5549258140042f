s/assign flushing = draining | {2{phy_reset_q}};/assign flushing = {2{phy_reset_q}};/
s/assign push = word_valid\[lane\] & ~draining\[SUB\] & /assign push = word_valid[lane] \& /
s/assign eligible_next\[lane\] = ~draining\[SUB\] & /assign eligible_next[lane] = /
s/        if (draining\[SUB\]) begin/        if (1'b0) begin/
