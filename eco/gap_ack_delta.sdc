# Patch of the immediate ACK requests at a gap: its ports in the core clock
# (times in ps). The budgets count from the clock edge at the registers, as
# on a virtual clock.

create_clock -name clk -period 1000
set_clock_uncertainty -setup 30 [get_clocks clk]

# Register outputs: clock to QN at SS and a short wire
set_input_delay 100 -clock clk [get_ports *_qn*]

# Released D nets arrive late. The registers whose D nets the patch takes
# over keep 62.6 ps (base) and 73.0 ps (strip) of setup slack at SS at
# worst in the released layouts (the ECO stage's own report of its start),
# so they arrive about 850 ps into the cycle and must pass one gate at most.
set_input_delay 850 -clock clk [get_ports *_d_released*]

# The claimed flags' D nets and the late-verdict gate's enable keep over
# 300 ps of setup slack at SS in the released base layout
set_input_delay 600 -clock clk [get_ports entry_claimed_d_released*]
set_input_delay 600 -clock clk [get_ports late_gate_enable_released]

# D pins and the clock gate's enable: the flip-flop's setup time at SS
set_output_delay 30 -clock clk [all_outputs]
