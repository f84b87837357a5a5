set shift_mode 1
set clk_period 10000
set hclk_period 10000

# The port driver stands in this file alone, so that a timing view can be written without it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/esterhazy_cmp.sdc
