# Bad constraints for the constraint check: no clock, so every register but the tied spare flops is unclocked
set_case_analysis 0 [get_ports test_mode]
