s/assign entry_ready\[entry\] = entry_delay <= 2'd1;/assign entry_ready[entry] = entry_delay == 2'd0;/
s/assign arrives_eligible = word_valid\[lane\] && offset == 2'd0;/assign arrives_eligible = 1'b0;/
