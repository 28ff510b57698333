source constraints/rtr_slice.flat_func.sdc
