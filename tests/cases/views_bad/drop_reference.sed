# Leave out the address ports' maximum input delay
/^set_input_delay -clock clk -max .* \[get_ports pkt_\*\]$/d
