# Bad case for the recovery time, applied to rtl/wfec_ctrl_recover.v: the
# feeding stage waits one cycle longer before the first accumulate of a block
/^    if (hand_over) begin$/,/feed_wait/s/feed_wait   <= 2'd2;/feed_wait   <= 2'd3;/
