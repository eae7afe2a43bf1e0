# Bad case for the register port timing, applied to rtl/wfec_regs.v: the clk
# side clears its answer while the request is still seen, so an answer that
# outlives its request acknowledges the next access at once
s/^      else if (!request_seen)$/      else if (request_seen)/
