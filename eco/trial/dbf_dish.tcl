# Receive FIFO ready through a register stage of spare cells (dbf_dish.patch)
set register [find_cell {u_ingress.u_rx_fifo.in_ready$*}]
set ready [[$register findITerm Q] getNet]
set port_buffer [[driver [[$block findBTerm in_tready] getNet]] getInst]

set cluster [spare_cluster $register [list $register]]
set flop [spare $cluster flop]
set gate [spare $cluster and2]
set buffer [spare $cluster buf]

# fifo_ready_previous, on the receive FIFO's reset
reconnect $flop D $ready
reconnect $flop RESET_B [reset_net u_ingress.u_rx_fifo.* $flop]

# in_tready = fifo_ready && fifo_ready_previous, driven to the port's buffer
set held [new_net eco_in_ready_held]
set driven [new_net eco_in_ready]
reconnect $gate A $ready
reconnect $gate B [[$flop findITerm Q] getNet]
reconnect $gate X $held
reconnect $buffer A $held
reconnect $buffer X $driven
reconnect $port_buffer A $driven
