# functional constraints with a budget on a port that does not exist
source constraints/pechora_ofdm.func.sdc
set_input_delay -clock core_clk -max 3.5 [get_ports enc_parity]
