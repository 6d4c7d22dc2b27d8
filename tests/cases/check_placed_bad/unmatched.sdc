# Deliberately broken constraints for the placed-design check: a port that does not exist
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk -max 440 [get_ports tl_hdr_nothing]
