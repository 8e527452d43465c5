# Take the verdict ports' maximum output delay from the early arrival
/^set_output_delay -clock clk -max .* \[get_ports verdict_\*\]$/s/clk_reference_late/clk_reference_early/
