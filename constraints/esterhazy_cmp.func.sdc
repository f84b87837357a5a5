set shift_mode 0
set clk_period 800
set hclk_period 2500
source [file join [file dirname [info script]] esterhazy_cmp.sdc]
