# Scan test of release 4.0: release 1.0's, with the parity interrupt's budget

source constraints/shift.sdc
source constraints/irq.sdc
