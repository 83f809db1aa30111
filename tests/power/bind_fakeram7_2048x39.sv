bind fakeram7_2048x39 dms_power_macro_probe power_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
