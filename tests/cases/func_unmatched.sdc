# ------------------------------------------------------------------
# func_unmatched.sdc   Functional constraints plus an unmatched name
# ------------------------------------------------------------------

source constraints/func.sdc

set_input_delay -clock core_clk -max 500 [get_ports not_a_port]
