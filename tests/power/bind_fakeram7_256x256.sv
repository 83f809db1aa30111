bind fakeram7_256x256 dms_power_macro_probe power_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
