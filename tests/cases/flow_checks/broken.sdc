# Functional constraints with two faults

source constraints/func.sdc

# Name a port that does not exist
set_false_path -from [get_ports no_such_port]

# Leave the output stream without a budget
unset_output_delay -clock core_clk [get_ports out_data*]
