# the partition's clock alone, with no port delays: the placed-design check must fail on its unconstrained ports
create_clock -name clk -period 941 [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
