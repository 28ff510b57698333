# In shift every domain runs on scan_clk, so no crossing is left to bound.
