set shift_mode 1
set clk_period 10000
source [file join [file dirname [info script]] lz4_engine.sdc]
