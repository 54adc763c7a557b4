set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set processor [at_mean_arrival pclk]
set_input_delay {*}$processor -max 5000 $apb_inputs
set_input_delay {*}$processor -min 0 $apb_inputs
set_output_delay {*}$processor -max 5000 $apb_outputs
set_output_delay {*}$processor -min 0 $apb_outputs

# irq is a pclk register that the control processor's interrupt controller
# samples on pclk, so it takes the APB read budget
set_output_delay {*}$processor -max 5000 [get_ports irq]
set_output_delay {*}$processor -min 0 [get_ports irq]

set_input_delay -clock pclk 0 [get_ports presetn]

# presetn is asynchronous and only enters the reset synchronizer of
# acs_regs. It is bounded to one pclk period in place of a port budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# asynchronous reset, no hold check
set_false_path -hold -from [get_ports presetn]
