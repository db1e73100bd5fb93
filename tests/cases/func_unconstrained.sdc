source constraints/func.sdc

# result_valid loses its output budget
unset_output_delay {*}$core_edge [get_ports result_valid]
