s/overrun <= read_overrun | popped_overrun;/overrun <= 1'b0;/
