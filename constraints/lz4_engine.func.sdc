set shift_mode 0
set clk_period 800
source [file join [file dirname [info script]] lz4_engine.sdc]
