set shift_mode 0
set clk_period 800
set hclk_period 2500

# The port driver stands in this file alone, so that a timing view can be written without it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/esterhazy_cmp.sdc
