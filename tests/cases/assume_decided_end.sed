s/assign decide_end_pointer = a_pointer\[decided_parity\];/assign decide_end_pointer = a_pointer[~decided_parity];/
