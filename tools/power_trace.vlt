`verilator_config
// every cell pin takes the activity of its net, so the cell and SRAM models stay untraced
tracing_off -file "*/cells.v"
tracing_off -file "*/physical.v"
tracing_off -file "*_ASAP7_75t_*.sv"
tracing_off -file "*/fakeram7_2048x39.sv"
