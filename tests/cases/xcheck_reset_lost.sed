# Reset synchronizer that has lost its reset branch, so the slice is never reset
s/if (!async_rst_n)/if (1'b0)/
