# Supply pins of the cells that placement added

# Repair and the scan chains add buffers, lockup latches and retiming flops,
# and the flow would leave their VDD and VSS open until the final report.
global_connect
