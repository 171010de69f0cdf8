# Square derivative's partition, functional mode
source [file join [file dirname [info script]] dbf_dish.func.sdc]

# Configuration inputs
# These replace the released partition's budgets. They are the latest arrival over the four
# partitions at the slow corner in flat timing of the derivative's routed tops with this
# partition (check config_arrival), plus 0.1 ns, rounded up to 0.05 ns. Each layout of the
# top buffers the bus anew and moves these arrivals by up to 0.7 ns, so the latest arrival
# is taken over the three tops measured. The request arrives within the 40%.
set_input_delay {*}$dsp -max 3.7 [get_ports cfg_we]
set_input_delay {*}$dsp -max 3.5 [get_ports cfg_addr*]
set_input_delay {*}$dsp -max 4.85 [get_ports cfg_wdata*]
