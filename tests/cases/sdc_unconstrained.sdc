# functional constraints that leave the up-converter outputs without a budget
source constraints/pechora_ofdm.func.sdc
unset_output_delay -clock core_clk -max [get_ports {iq_valid iq_data[*]}]
unset_output_delay -clock core_clk -min [get_ports {iq_valid iq_data[*]}]
