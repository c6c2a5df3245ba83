# Constraints with a port that the design lacks

source $::env(PROJECT_HOME)/constraints/lagcorr.sdc

# Budget a sample strobe that the interface does not have
set_input_delay -clock clk -max 3.5 [get_ports smp_strobe]
