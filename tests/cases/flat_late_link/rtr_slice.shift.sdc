source constraints/rtr_slice.shift.sdc
