# PORT BUFFERS AT THEIR PINS
# The global placer pulls each port buffer toward the logic it serves, some of them 100 um and more from their
# pins. The wire between pin and buffer then lies outside every timing arc of the block's timing model, which
# counts it as load alone, and a top sees a port whose figures depend on its own load more than the model says.
# Before the placement's repair, each buffer that the port buffering added (a buffer whose input or output net
# joins only it and one port) is packed onto the free sites nearest its pin and held there (hold_port_buffers.tcl).
source $::env(FLOW_SCRIPTS)/hold_port_buffers.tcl
hold_port_buffers [port_buffer_entries]
