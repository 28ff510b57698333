source constraints/rtr_slice.flat_shift.sdc
